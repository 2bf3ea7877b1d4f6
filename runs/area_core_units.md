# Area of the core units

Each unit was synthesized alone with the project flow script (`flow/yosys/synth.tcl`: `read_slang`, `synth_ecp5 -nowidelut`, the gate pass with port enables) and the ECP5 cell library. "Before" is the RTL of commit 79cabb9, "after" the RTL of this record's commit. The figures are cells of the synthesized netlist: LUT4, CCU2C carry cells (two LUT4 sites each), TRELLIS_DPR16X4 LUT RAM slices, TRELLIS_FF flops and DP16KD block RAMs. The placed LUT4 figures of the out-of-context runs, which also count carry, LUT RAM and route-through sites, are in the `runs/ooc_*.md` records.

Parts were attributed by synthesizing with `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`, and by synthesizing the crossbar, the SECDED encoder, the decoder and the engine's byte extraction alone. Those part figures come from a different synthesis than the totals and add up to within 2% of them.

## Results

| Unit | LUT4 | CCU2C | LUT RAM | FF | EBR |
|---|---|---|---|---|---|
| header FIFOs, before | 11,479 | 187 | 0 | 4,412 | 88 |
| header FIFOs, after | 11,413 | 215 | 216 | 4,484 | 72 |
| deep engine, before | 2,345 | 259 | 64 | 847 | 1 |
| deep engine, after | 2,291 | 174 | 64 | 864 | 1 |
| deep pool (4 engines, dispatcher), before | 9,695 | 1,490 | 256 | 3,399 | 4 |
| deep pool, after | 9,417 | 921 | 256 | 3,740 | 4 |
| rejoin, before | 6,915 | 160 | 128 | 5,712 | 32 |
| rejoin, after | 3,796 | 184 | 128 | 5,698 | 32 |
| front lane, before | 1,359 | 111 | 24 | 1,120 | 0 |
| front lane, after | 1,102 | 114 | 32 | 800 | 0 |

## What the large parts are for

Header FIFOs, 11,413 LUT4:

| Part | LUT4 | What it does |
|---|---|---|
| crossbar | 2,784 | four 8-to-1 selects of the 116-bit read word (72 code bits, two 16-bit arrival cycles, state, length, closed) |
| port rings | 8 x 356 | slot ring, 48 release bits each set by four engines, ticket read-ahead, read state from the open window |
| block RAM depth selects | 8 x 214 | 1,536 words in three 512-word RAMs, a 3-to-1 select on 72 data and 32 cycle bits |
| read-collision logic | 8 x 131 | added by the ECP5 RAM cell to return the old word on a same-cycle write, see below |
| SECDED | 4 x 241 + 8 x 77 | one decoder per engine, one encoder per port |
| status and ticket reads | 8 x 70 | 48-entry LUT RAMs, 16-deep banks and their selects |
| arbitration, commands, release decode, ECC counts | about 720 | the rest of the top level |

The block RAMs are 8 x (6 data + 3 arrival cycles). The 16 status and ticket block RAMs moved to LUT RAM with the registered ticket path. The 24 arrival-cycle block RAMs stay. In every CI case the 256 bytes of a window arrived within 101 cycles of the frame's first byte and the lane stalled for at most 7 cycles inside a window (an unsaved probe in the lane, run on `r14_pause_headroom`, `r2_giant_stalled`, `engine_gate_busy`, `line_rate_mix` and `r7_clock_loss`). The RTL allows longer: the lane stops inside a window when its 16-pair ring is full and the window ahead of it in the deep queue waits for a slot, which lasts while every slot of the port is held, and a slow receive clock that the monitor has not yet taken down delivers slowly. `header_cycle` must be exact for every frame, and no narrower exact form was found, so the 32 bits per word are kept (specification, Header FIFOs).

Deep engine, 2,291 LUT4: the two-context walk step (nine step kinds building the next walk state and the outcome), the window state of both contexts, the byte extraction at the cursor (nine 8-to-1 byte selects, 368 LUT4) and the size checks. The thirty checks of fixed header sizes against the room behind the cursor were 13-bit carry chains. They are now a lookup on the low six bits of the room, which removed 85 carry cells (170 LUT4 sites) per engine. The pool also lost 28 of the dispatcher's 56 comparisons of open cycles, since each pair is compared once.

Rejoin, 3,796 LUT4: 2,286 for the write path (per port a two-way select between the lane buffer and one shared engine result bus, the lap marks and their 64-to-1 release select), 1,072 for the read-collision logic of the store and stamp RAMs, and 392 for the end queues. Before, each port selected among five 94-bit sources, and the 512 presence bits were set by a write decode and cleared by a release decode. Engine results now share one bus into the ports, round robin over the engines, which serializes at most four results and fits the class arbiter's 5 cycles. Each entry is marked with the lap of the head at its write instead of being cleared at release, so a bit needs only the write decode. The 32 block RAMs are derived in the specification (Resources): 120 bits per entry take four 36-bit columns, and ports cannot share a RAM.

Front lane, 1,102 LUT4: the three class walks for no, one and two tags (671), the hold words and ring, and the result and skid registers. The 20 arrival cycles of the first 80 bytes moved from flops and a 20-to-1 select into LUT RAM, which saved 257 LUT4 and 320 flops.

## Read-collision logic of the block RAM cell

The ECP5 `cell_sram_2p` returns the old word when a read meets a write of the same word, and Yosys builds that with flops and a select behind each RAM. The generic cell makes such a read undefined and no unit relies on it. With `no_rw_check` on the memory in a private copy of the cell, a 1,536 x 72 RAM took 147 LUT4 and 2 flops instead of 233 and 159, a 1,536 x 32 RAM 67 and 2 instead of 112 and 79, a 64 x 88 RAM none instead of 95 and 184, and a 64 x 32 RAM none instead of 39 and 72. In these units that is 2,120 LUT4 and about 3,900 flops (header FIFOs and rejoin), plus 39 LUT4 and 72 flops per engine. The cell library was not changed here.

## Not done

The placed figures and timing are in `runs/ooc_header_fifo.md`, `runs/ooc_deep_engine.md`, `runs/ooc_rejoin.md` and `runs/ooc_lane.md`. The engine's walk step was not broken down further, and nothing larger than the size checks was found to remove. The header FIFO stays far above its estimate, because the crossbar and the error correction alone exceed it.
