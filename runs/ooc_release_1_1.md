# Front lane and deep engine for release 1.1

The deep engine gained the GENEVE step, and the front lane gained UDP port 6081 among its Deep rules and the L2 control class. Each unit was synthesized alone with the flow script and the gate pass with port enables, and placed and routed alone at 67 MHz on seeds 1, 2 and 3 side by side:

    make -C flow ooc UNIT=front_lane FREQ=67 SEED=<1..3> FILES="rtl/core/lane_walk.sv rtl/core/front_lane.sv"
    make -C flow ooc UNIT=deep_engine FREQ=67 SEED=<1..3> FILES="rtl/core/deep_engine.sv"

"Before" is the RTL of commit f2c430c (release 1.0 with the release 1.1 documents), "after" that of commit 2937a01, run with the same tools. The area LUTs are counted as in the area script, LUT4 plus two per CCU2C of the synthesized unit. The allowance is a tenth above release 1.0, so 1,463 LUTs per lane and 2,902 per engine.

## Results

| Unit | LUT4 | CCU2C | Area LUTs | Allowed | LUT RAM | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| front lane, before | 1,102 | 114 | 1,330 | | 32 | 800 | 0 | 0 |
| front lane, after | 1,166 | 114 | 1,394 (+4.8%) | 1,463 | 32 | 844 | 0 | 0 |
| deep engine, before | 2,291 | 174 | 2,639 | | 64 | 864 | 1 | 0 |
| deep engine, after | 2,436 | 192 | 2,820 (+6.9%) | 2,902 | 64 | 871 | 1 | 0 |

| Unit | Seed 1, MHz | Seed 2, MHz | Seed 3, MHz | Placed LUT4 |
|---|---|---|---|---|
| front lane, before | 75.57 | 74.85 | 75.69 | 1,632 |
| front lane, after | 70.08 | 69.19 | 70.92 | 1,696 |
| deep engine, before | 80.93 | 80.02 | 77.91 | 3,213 |
| deep engine, after | 79.35 | 75.93 | 77.12 | 3,410 |

    fmax clk                                         69.19 MHz target    67.00 MHz PASS
    fmax clk                                         75.93 MHz target    67.00 MHz PASS

The "before" runs repeat the figures of the release 1.0 records exactly. No block RAM or multiplier was added.

## What grew

The lane keeps 44 more flops because the L2 control rule reads the destination address (bytes 0 to 4 and the high nibble of byte 5), which no rule read before, so synthesis no longer drops those header bits. The rule itself is a compare of those bits and four EtherType compares per tag count. The lane's lowest figure falls by 5.7 MHz and stays 2.2 MHz above the target. Its limiting path is the same kind as before, from the held header bytes through the walk's `need` and its compare with the byte count into the decision registers, 14.45 ns on seed 2 with 9.81 ns of routing. The class rule is not on that path, because it does not feed `need`, so the fall comes from placement of the larger unit, which was not traced further. The lane holds and decides in the same cycles as before.

The engine's walk register has two more bits, one for the critical-options flag and one that marks a label stack already recorded. The GENEVE step reuses the room that the extraction cycle prepares for an authentication header, because a GENEVE header of `8 + 4 * opt_len` bytes has the same form, so the option block costs no new compare chain. The MPLS layer is now recorded in the label step, and the dispatch lost its record path.

## Engine fix beside the GENEVE step

The engine ended a walk at a VLAN tag cut by the end of the header bytes as if the tag were an unknown EtherType (`header_last` at the tag's second byte, no flag). The parse rules end it as truncated with `header_last = L - 1`. The case is reachable only behind an inner Ethernet (VXLAN, GRE and now GENEVE), and no release 1.0 case had one. The special outcome was removed, so the tag's fit check ends the walk like any other header that does not fit.

## Checks

A development testbench (not kept in the repository) drove the engine alone with random grants and compared every result field with the reference walk extended by the release 1.1 rules: 25,000 random frames over GENEVE, VXLAN, GRE, IP-in-IP and MPLS nesting with cut lengths, and 23,962 frames built around the window edge (option blocks ending near bytes 253 to 259, MPLS behind GENEVE, GENEVE inside VXLAN and GRE with keys, at lengths 60 to 260). Every field matched. With the critical bit taken only after the option block fits, 52 of 10,000 random frames differed, and with the MPLS layer recorded before its first label is checked, 98 random and 132 edge frames differed. Before the tag fix, 3 of 3,000 random frames differed on the truncated flag.

`make lint` passes with no new waiver.

At the top level, with the release 1.0 reference model, the 24 CI cases that failed did so only because LLDP frames (EtherType 0x88CC) now get class 7 instead of L2, with the class counters and trace records that follow. With the release 1.1 model and cases merged, all 60 checks of `tb/run_cases.py` passed, among them the seven new cases:

| Case | Largest latency, cycles |
|---|---|
| geneve_kinds | 35 |
| l2_control_kinds | 42 |
| g1_control_deep | 42 |
| g2_critical_beyond | 31 |
| g3_geneve_dispatch | 37 |
| g4_geneve_edges | 31 |
| g5_mpls_fit | 24 |
| line_rate_mix | 45 |
| deep_mix | 43 |

The four-state run passed (24 checks). Not run here: the whole-design synthesis and place and route, the planted faults, coverage and the cases outside CI.

## Tag step of two tags

A stack of VLAN tags was the one chain that fell behind its bytes, so back-to-back deep pairs of 61-tag frames reached 101 cycles of latency (`verif_pool_rate.md`, Back-to-back deep pairs). The tag step now reads the 16 bits behind the first tag as well. When they are a TPID the step takes both tags and moves 8 bytes, otherwise it dispatches on them as the EtherType. The step checks the tag's 4 bytes, then 8 bytes for a second tag or 6 for the EtherType, so a tag or EtherType cut by the end of the header bytes still ends the walk as truncated, and the walk that ends there has counted only the tags that fit. The extraction cycle gains the 6-byte room check, and byte 5 of the view, which no step read before, is now used.

"Before" is the RTL of commit ee6fa7f (main with release 1.1), "after" that of commit 5889d71, both run here with the same tools and the same commands as above. The "before" runs repeat the figures above exactly.

| Unit | LUT4 | CCU2C | Area LUTs | Allowed | LUT RAM | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| deep engine, before | 2,436 | 192 | 2,820 | 2,902 | 64 | 871 | 1 | 0 |
| deep engine, after | 2,490 | 196 | 2,882 (+9.2% on release 1.0) | 2,902 | 64 | 885 | 1 | 0 |

| Unit | Seed 1, MHz | Seed 2, MHz | Seed 3, MHz | Placed LUT4 |
|---|---|---|---|---|
| deep engine, before | 79.35 | 75.93 | 77.12 | 3,410 |
| deep engine, after | 74.75 | 74.86 | 76.65 | 3,476 |

    fmax clk                                         74.75 MHz target    67.00 MHz PASS
    fmax clk                                         74.86 MHz target    67.00 MHz PASS
    fmax clk                                         76.65 MHz target    67.00 MHz PASS

The engine keeps 20 LUTs of its allowance. Three other codings of the same step came out larger: 2,884 LUTs with one dispatch shared by both EtherType positions, 2,921 with the count of two tags in one saturating add, and 2,923 with the 6-byte hit taken from the 5-byte one. The mapping of the whole step shifts by tens of LUTs with such small changes. The lowest figure falls by 1.1 MHz and stays 7.7 MHz above the target. The limiting path on seed 1 is the IPv4 step, from the byte register `b[0]` through the IHL room compare and the step outcome into the walk register, 13.38 ns with 10.42 ns of routing, and not the tag step.

A development testbench (not kept in the repository) drove the engine alone with random grants, random result stalls, words arriving at random rates and windows closed at random times, with random bytes and TPID-like patterns past the window length. It compared every result field except `header_cycle` with the reference walk on 120,000 frames over four seeds: tag stacks of 0 to 69 tags with every TPID before every EtherType kind, tunnels with inner tag stacks of up to 49 tags behind VXLAN, GRE and GENEVE, and every deep kind, 40% of them cut at a random length and some of those aborted. Every field matched, on this RTL and on the RTL of ee6fa7f, except the flag of windows aborted after 249 to 255 bytes, described below. Three broken copies of the step were caught: the EtherType behind one tag checked for 4 bytes instead of 6 (2,853 of 10,000 frames differed, because the walk read bytes that had not arrived), the second tag left uncounted (2,333), and inner tags counted (1,236). Checking a second tag for 6 bytes instead of 8 was not caught, because it changes only `vlan_count` of a walk cut inside its first two tags, which needs fewer than 60 header bytes, and the ECC hit of the last two bytes, which the bench does not inject. The same 120,000 frames took 2,656,659 engine cycles against 2,862,847 before.

The bench found one difference that the change does not cause and that is not fixed here. A window aborted after 249 to 255 bytes ends with `FLAG_TRUNCATED` where the parse rules give `FLAG_ABORT` (26 to 28 frames of every 30,000, on both commits). Its last word is word 31 and reads `READ_DATA`, and the read port has no word past it that could read `READ_ABORT`, so the engine never learns of the abort. The fix needs the read response to carry the abort bit with the closed length, in the header FIFO and the interface.

`make lint` passes with no new waiver, and all 60 checks of `tb/run_cases.py` pass on commit 5889d71, among them `deep_mix` (41 cycles largest), `geneve_kinds` (35), `g1_control_deep` (40), `g2_critical_beyond` (31), `g3_geneve_dispatch` (37), `g4_geneve_edges` (31), `g5_mpls_fit` (24), `r3_vxlan_window` (45), `r6_ptp_tags` (42), `short_mix` (41), `line_rate_mix` (41) and `ecc_inject` (43). The four-state run passed (24 checks), and the planted fault of the engine (m001, which follows its line from 557 to 607 in the label step) was caught by `smoke` and `short_mix`. The whole-design synthesis, place and route, the other planted faults and coverage were not run.
