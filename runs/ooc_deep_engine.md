# Deep engine out of context

The deep engine (`deep_engine`) was placed and routed alone with the flow's `ooc` target at 67 MHz, a third above the 50 MHz core clock, on the LFE5U-85F, grade 7:

    make -C flow ooc UNIT=deep_engine FREQ=67 FILES="rtl/core/deep_engine.sv"

The pool (`deep_pool`, four engines and the dispatcher) was run the same way:

    make -C flow ooc UNIT=deep_pool FREQ=67 \
      FILES="rtl/core/deep_dispatch.sv rtl/core/deep_engine.sv rtl/core/deep_pool.sv"

The engine has two walk contexts and one walk datapath. A step runs in two cycles, the byte extraction at the cursor in the first and the header decision in the second, and the two contexts take alternate cycles so the datapath is busy every cycle. The window words sit in two LUT RAM banks (even and odd words), so the two words under the cursor are read together. The arrival cycles of the words sit in one block RAM, read once per walk for the last header byte.

## Results

Seeds 1, 2 and 3 were run side by side for every attempt marked with all three. The kept version is attempt 2.

| Run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| first version | 1 | 46.94 | 3,363 | 696 | 64 | 1 |
| offsets relative to the cursor | 1 | 55.55 | 3,502 | 748 | 64 | 1 |
| result filled after the walk | 1 | 57.10 | 3,683 | 810 | 64 | 1 |
| before: header sizes checked ahead of the step | 1 | 68.70 | 3,976 | 830 | 64 | 1 |
| before | 2 | 68.18 | 3,976 | 830 | 64 | 1 |
| before | 3 | 65.47 | 3,976 | 830 | 64 | 1 |
| 1: last header byte summed after the walk | 1 | 74.06 | 3,598 | 840 | 64 | 1 |
| 1 | 2 | 73.82 | 3,598 | 840 | 64 | 1 |
| 1 | 3 | 76.58 | 3,598 | 840 | 64 | 1 |
| 2: even cursor, rooms shifted for variable sizes | 1 | 75.11 | 3,476 | 843 | 64 | 1 |
| 2 | 2 | 76.41 | 3,476 | 843 | 64 | 1 |
| 2 | 3 | 73.47 | 3,476 | 843 | 64 | 1 |
| 3: byte tests behind the byte select | 1 | 68.84 | 3,453 | 841 | 64 | 1 |
| 4: first check selected in the extraction cycle | 1 | 81.42 | 3,453 | 837 | 64 | 1 |
| 4 | 2 | 79.43 | 3,453 | 837 | 64 | 1 |
| 4 | 3 | 78.97 | 3,453 | 837 | 64 | 1 |

| Pool run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| before | 1 | 66.40 | 17,282 | 3,320 | 256 | 4 |
| 1 | 1 | 68.98 | 15,737 | 3,360 | 256 | 4 |
| 1 | 2 | 65.74 | 15,737 | 3,360 | 256 | 4 |
| 1 | 3 | 69.91 | 15,737 | 3,360 | 256 | 4 |
| 2 | 1 | 75.39 | 15,461 | 3,372 | 256 | 4 |
| 2 | 2 | 73.82 | 15,461 | 3,372 | 256 | 4 |
| 2 | 3 | 73.92 | 15,461 | 3,372 | 256 | 4 |
| 4 | 1 | 71.02 | 15,236 | 3,348 | 256 | 4 |
| 4 | 2 | 71.71 | 15,236 | 3,348 | 256 | 4 |
| 4 | 3 | 71.85 | 15,236 | 3,348 | 256 | 4 |

Lines from the kept version, engine seed 3 and pool seed 2:

    Info: Max frequency for clock 'clk': 73.47 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 73.82 MHz (PASS at 67.00 MHz)

Every attempt gave the same result fields, `header_cycle` included, and the same cycle counts as the version before it in the development testbench (a reference walk of the parse rules, a header FIFO model, random grants and ready) on 10 seeds of 2,000 frames. Latency is unchanged.

## Cause and fix

Before the change, the path that limited timing ran from the registered walk state through the step decode, three carry chains and the outcome select into the walk's `reach` field. `reach` is the last byte checked, needed only for the `FLAG_ECC_FIXED` test at the end of the walk, and the last header byte took a similar path into `end_last`. Both only matter for the step that ends the walk. Attempt 1 drops `reach` from the walk state. Each step now gives the last header byte as a base, a size and a small offset (and a second offset for the last byte checked, which differs only for an IPv4 or IPv6 header with a bad version, an MPLS stack ending in a non-IP payload and a VLAN tag cut short by the end of the header bytes). These are registered every cycle without an enable, and the finishing context sums them in the cycle after its last step, because that context never has a step decoded in between. The walk register also lost its 8-bit `reach` field and the adders feeding it, which saved 378 LUT4.

After attempt 1 the engine path ran from the EXT header's length byte through the shifted size and a 13-bit compare with the room behind the cursor, and the pool at seed 2 still missed by 0.3 ns on the same decision. Attempt 2 shifts the room (and the distance to an uncorrectable word) down by 2 or 3 in the extraction cycle, for IPv4 and for the three extension cases, so the step compares the raw length byte. Rounding down makes this exact for a negative room. The IPv4 protocol byte is read as the second byte at cursor + 8 instead of the first at cursor + 9, so every cursor is even and each extracted byte needs an 8-input select instead of 16. An assertion checks that the cursor stays even.

Attempt 3 moved the byte tests (EtherType, protocol and port compares) behind the byte select in the extraction cycle. The extraction path (the cursor select, the LUT RAM read, the byte select and the compares) then limited timing at 68.84 MHz, so the attempt was dropped. Attempt 4 is attempt 2 with only each step's first size check selected in the extraction cycle. It is faster alone but slower in the pool, where every seed of attempt 2 was better, so attempt 2 was kept by its lowest figure over both units (73.47 MHz).

## Limits and open points

In the kept version the limiting paths run from a registered header byte through the step's byte test, the outcome priority and the select of the next walk state into the walk register and the context state's clock enable. About three quarters of the delay is routing, much of it on the fanout of the outcome to the walk and state flops of the two contexts (174 walk bits).

The engine uses 3,476 LUT4 against the estimate of 2,600, and the pool 15,461 against 10,400 for four engines. No further waste was found, and where the remaining LUTs go was not measured. Hold is not reported by nextpnr for passing paths.

The engine trusts the bytes of the newest word of an open window only once the next word or the close has been seen, because that word may be the partial last one. The front lane writes a partial word only at the frame end, together with the close, and the header FIFO makes both visible from the same cycle, so a word that reads as present in an open window is always full with the current lane. The interface (Parser prototype interface, section "Window write, lane to header FIFO") only says that a close may come in the same cycle as the last word, so the engine was left unchanged. Trusting the word early would need that rule stated there first.

## Engine clock held while busy

The `UNIT_ENABLE` bits of the engines drove their clock gates directly, through the registered copy in `parser_core`. A bit cleared while an engine was reading a window stopped its clock with a header FIFO response still due two cycles after its grant. The response was lost, the engine's assertion "response without a granted request" fired when the gate reopened, and in the top-level case `engine_gate_busy` (run outside CI) a walk came out wrong:

    MISMATCH [60322000 ps] port 0 frame 48: header_last is 41, expected 111
    MISMATCH [60322000 ps] port 0 frame 48: tunnel is 0, expected 4
    FAIL engine_gate_busy: frames 240 ... max_latency 1033 mismatches 6 sim_ns 342800

`deep_pool` now keeps one run flop per engine on the ungated clock, loaded with the engine's bit or its busy output, and that flop drives the engine's gate. An engine is busy while either context is not idle, while a read request is pending and while a granted read has its response due. The dispatcher gives a window only to an engine whose bit and run flop are both set, so an engine whose bit is set again gets its first window one cycle later than before. While the bits stay set, the run flops stay set and nothing else changes. With this change alone, the development testbench gave the same take and result cycle for each of 2,000 frames as the committed pool (seed 2, compared line by line). Three assertions in `deep_pool` check that a stopped engine is never busy, that no response reaches a stopped engine and that no window starts on an engine whose bit is clear. A pool that loads the run flop from the bit alone fails the second check in the testbench with gate bits toggled at random, and a dispatcher that ignores the bit fails the third.

The gate pass takes the run flop as a flop-driven enable and copies it once per engine:

    g_engine[1].u_engine.u_gate: 174 loads, 504 enable sinks, 1 enable copies
    gate_to_enable: 4 gates, 680 flops moved (3540 bits, 0 split), 4 memory read ports moved, 12 memory write ports moved, 4 enable copies

## Stale read after release

With the run flops in place, `r14_pause_headroom` (in CI) stopped on the header FIFO's assertion after the engines were enabled again:

    header_fifo: engine 3 reads port 3 slot 44, which is not in use

The engine held a read request that was not yet granted after its context had ended the walk and released the slot, and the request was repeated until granted. The response was discarded, but the read reached a slot that the header FIFO had already freed. The committed engine does the same. The testbench was given a check for a grant to a released slot, and it found 114 to 654 such reads per seed on the committed pool. The gating fix only moved the timing in r14 so that a grant met a freed slot. The two new cases `model_deep_end_first` and `model_end_before_result` stop on the same assertion with the committed RTL.

A request is now withdrawn as soon as its context leaves the walk, which makes the request's stale flag and the tag's live bit redundant, so both were removed. The engine's assertion on withdrawn requests allows this case alone, and a new one checks that no request names a slot in the cycle it is released. This change does alter read timing with every bit set, because a withdrawn request frees the FIFO port and the engine's own request register earlier. Every result field is unchanged, and the mean and worst tail are equal or lower on every seed.

| Seed | Committed, tail mean / worst | Both fixes, tail mean / worst | Reads after release, committed |
|---|---|---|---|
| 2 | 39.9 / 243 | 39.3 / 216 | 529 |
| 3 | 35.2 / 136 | 34.7 / 133 | 409 |
| 4 | 30.0 / 123 | 29.1 / 118 | 350 |
| 5 | 24.1 / 83 | 24.0 / 71 | 294 |
| 6 | 21.6 / 67 | 21.5 / 67 | 185 |
| 7 | 19.4 / 76 | 19.4 / 62 | 114 |
| 8 | 51.2 / 207 | 49.9 / 205 | 654 |
| 9 | 44.6 / 195 | 43.7 / 163 | 604 |
| 10 | 39.6 / 320 | 38.7 / 312 | 537 |
| 11 | 34.4 / 139 | 33.4 / 120 | 450 |

The tail is counted in cycles from the later of the take and the last header word's arrival to the result. The new pool passed every seed with no read after release, and also passed seeds 2 to 7 with a random gate bit flipped about every 100 or 30 cycles (389 to 1,150 flips per run). The committed pool fails those toggled runs on "response without a granted request".

## Timing after both changes

    make -C flow ooc UNIT=deep_pool FREQ=67 \
      FILES="rtl/core/deep_engine.sv rtl/core/deep_dispatch.sv rtl/core/deep_pool.sv"

| Pool run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| committed (attempt 2 above) | 1 / 2 / 3 | 75.39 / 73.82 / 73.92 | 15,461 | 3,372 | 256 | 4 |
| run flops only | 1 / 2 / 3 | 74.58 / 72.45 / 73.93 | 15,545 | 3,380 | 256 | 4 |
| run flops and request withdrawal | 1 / 2 / 3 | 72.68 / 71.54 / 74.67 | 15,421 | 3,368 | 256 | 4 |

    Info: Max frequency for clock 'clk': 71.54 MHz (PASS at 67.00 MHz)

The lowest figure falls by 2.3 MHz and stays 4.5 MHz above the target. The withdrawal puts the context state of the pending request into the load decision, which sits in the fetch counter's path. The critical path was not traced for this run.

## Not checked

The whole design was not synthesized with the new run flops, so the gate pass's enable copies on the full netlist were not counted. The interface does not yet say that an engine whose bit is cleared finishes its walks first, nor that an engine may withdraw a read request whose context has ended. The top-level case `engine_gate_busy` now passes but reports a latency of 963 cycles, because the engines are off for 20 us on purpose.

## Three-cycle read latency

The header FIFO now answers a read exactly three cycles after its grant, one cycle later than before, because each port registers its read word beside its RAMs (see the header FIFO's out-of-context record). The engine keeps `READ_LATENCY` tag stages for its granted reads, takes the response from the last one, and counts every stage in `busy`, so its clock keeps running until the last response has landed. A streaming context may now have `READ_LATENCY + 1` reads outstanding, four instead of three, because a read takes five cycles from the request register to its acceptance. The assertion that every response matches a granted request now looks at the third tag stage.

The `busy` terms for the tag stages are redundant at this latency. A read is granted only while its context walks, and that context cannot be idle again until four cycles after its last grant (finish, capture, done and a taken result). Removing the last tag stage from `busy` therefore passed the toggled-gate runs below, and a fourth cycle of latency would make the term necessary.

The development testbench's header FIFO model was given the new latency. Every result field, `header_cycle` included, matched the reference walk on seeds 2 to 11 of 2,000 frames, and with a gate bit flipped about every 100 cycles (seeds 2 to 5) or every 30 cycles (seeds 6 and 7). The two-cycle engine against the three-cycle model, and the three-cycle engine against the two-cycle model, both stop on "response without a granted request". The tail is counted from the later of the take and the last header word's arrival to the result, in cycles:

| Seed | Grant / ready, % | Before, mean / worst | Three cycles, limit 4 (kept) | Three cycles, limit 3 |
|---|---|---|---|---|
| 2 | 56 / 50 | 39.3 / 216 | 40.2 / 274 | 40.6 / 193 |
| 3 | 64 / 60 | 34.7 / 133 | 35.7 / 125 | 36.2 / 125 |
| 4 | 72 / 70 | 29.1 / 118 | 31.0 / 129 | 32.1 / 137 |
| 5 | 80 / 80 | 24.0 / 71 | 25.5 / 86 | 27.1 / 89 |
| 6 | 88 / 90 | 21.5 / 67 | 23.2 / 71 | 24.7 / 73 |
| 7 | 96 / 100 | 19.4 / 62 | 21.0 / 70 | 22.2 / 81 |
| 8 | 40 / 30 | 49.9 / 205 | 51.1 / 208 | 51.3 / 207 |
| 9 | 48 / 40 | 43.7 / 163 | 44.8 / 200 | 45.1 / 180 |
| 10 | 56 / 50 | 38.7 / 312 | 39.5 / 301 | 40.1 / 280 |
| 11 | 64 / 60 | 33.4 / 120 | 35.2 / 150 | 35.9 / 133 |

The mean tail grows by 0.8 to 1.9 cycles. The limit of four reads gives the lower mean on every seed and the lower worst case on the seeds closest to the top level (5 to 7, with grants and ready above 80%), so it was kept. The worst tails of the low-ready seeds are set by the result stalls that the testbench draws, and they move by up to 58 cycles either way.

In the top-level testbench all 33 CI cases pass. The largest latency in `line_rate_mix` stays at 42 cycles and `deep_mix` at 41. Twelve cases rise by one or two cycles, the largest being `reset_core` at 43 among the cases that keep every engine enabled. The case `model_deep_end_first`, which switches engines off on purpose, falls from 1,454 to 1,380.

The pool was run with the flow's `ooc` target on seeds 1 to 3 side by side:

| Pool run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| before, the last run above | 1 / 2 / 3 | 72.68 / 71.54 / 74.67 | 15,421 | 3,368 | 256 | 4 |
| three-cycle latency | 1 / 2 / 3 | 70.93 / 73.61 / 71.17 | 15,501 | 3,399 | 256 | 4 |

    Info: Max frequency for clock 'clk': 70.93 MHz (PASS at 67.00 MHz)

The lowest figure falls by 0.6 MHz, within the spread between seeds. The limiting path on seed 1 is the walk step again, from a registered header byte through a carry chain of the payload checks into the clock enable of the context state, 14.10 ns with 10.58 ns of routing.

## Four-cycle read, registered dispatch and release, size checks by lookup

The engine now takes its responses four cycles after the grant, keeps four tag stages and may have five streaming reads outstanding. Its release leaves from flops that are loaded in the cycle the context enters finish, because the release crosses to the header FIFO ports at the side edges. The dispatcher works from a registered copy of the eight tickets, compares each pair of open cycles once instead of twice, takes from a flop and skips a taken port for the two cycles in which its copy still shows that ticket. The thirty fixed size checks are a lookup on the low six bits of the room instead of 13-bit carry chains. The constructs that Icarus 13 could not read were rewritten (see `doc/testbench.rst`, Four-state run), and every check is an immediate assertion in a clocked block.

    make -C flow ooc UNIT=deep_engine FREQ=67 SEED=<1..3> FILES="rtl/core/deep_engine.sv"
    make -C flow ooc UNIT=deep_pool FREQ=67 SEED=<1..3> \
      FILES="rtl/core/deep_engine.sv rtl/core/deep_dispatch.sv rtl/core/deep_pool.sv"

| Run | Seed | Fmax, MHz | LUT4 | FF | LUT RAM slices | EBR |
|---|---|---|---|---|---|---|
| engine, before (attempt 2) | 1 / 2 / 3 | 75.11 / 76.41 / 73.47 | 3,476 | 843 | 64 | 1 |
| engine, release loaded on the step outcome | 1 / 2 / 3 | 80.54 / 78.04 / 78.96 | 3,232 | 864 | 64 | 1 |
| engine, release loaded every cycle | 1 / 2 / 3 | 80.93 / 80.02 / 77.91 | 3,213 | 864 | 64 | 1 |
| pool, before (three-cycle latency) | 1 / 2 / 3 | 70.93 / 73.61 / 71.17 | 15,501 | 3,399 | 256 | 4 |
| pool, registered dispatch only (commit 0012b48) | 1 / 2 / 3 | 70.02 / 71.70 / 74.50 | 14,673 | 3,740 | 256 | 4 |
| pool, release loaded on the step outcome | 1 / 2 / 3 | 74.84 / 73.03 / 76.66 | 13,689 | 3,740 | 256 | 4 |
| pool, release loaded every cycle | 1 / 2 / 3 | 73.58 / 73.80 / 74.22 | 13,661 | 3,740 | 256 | 4 |

    Info: Max frequency for clock 'clk': 73.58 MHz (PASS at 67.00 MHz)

With the release slot loaded under the step outcome, the pool's limiting path on seed 2 ran from a registered header byte through the walk step into the clock enable of the release slot flops, 13.69 ns with 10.24 ns of routing. The slot is now loaded every cycle from the deciding context's ticket, and only `release_valid` follows the outcome. The lowest pool figure rose from 73.03 to 73.58 MHz, within the spread between seeds. The limiting path on seed 1 now ends at the clock enable of an engine's last-byte registers, 13.59 ns with 10.84 ns of routing. The engine's own limit is the walk step into the walk register, 12.84 ns on seed 3.

All 33 CI cases pass with these changes. The largest latency of `line_rate_mix_long` is given in the specification (Latency). The development testbench of the earlier attempts was not kept in the repository and was not run again.
