# fast_clk depth: the SDRAM command decision and its mapping

Release 1.2 run A (commit e0a75e4) met `fast_clk` on every seed, but at 103.36 to 108.44 MHz against
112.88 to 121.11 in release 1.1, and seeds run B (commit fb7a8f3, the same RTL with the receive delay
controls bound beside their pins) missed it on seed 2 at 99.61 MHz. The worst path of seeds 1 and 4 of
run A ran into the SDRAM controller's command flops through 11 LUTs, although the controller did not
change between the two releases (`release_1_2.md`).

## Finding the depth

`flow/logic_depth.py` (added here) counts LUT levels between flops in the netlist of `make -C flow
synth`: a LUT4 is a level, and so is a CCU2C entered at a LUT input, while the carry from `CIN` adds
none. It prints the deepest endpoints with the flop that starts the path and the cells of the path, each
with its RTL source, with
`--clock` or `--endpoint` to choose them. It replaces the scratch script with which the release 1.1
levels were counted. On bad inputs it was seen to fail: a netlist with a cell type renamed to `LUT5X`
(exit 2, "cell types not known to the script"), a missing netlist (exit 2), a clock that matches no
endpoint (exit 2), and `--max-depth 8` on the fast_clk paths and `--max-depth 4` on the write-enable
flop of the new netlist below (exit 1).

Levels into the controller's command and address flops, read by the script on three netlists of the
whole design (`make -C flow synth`):

| Netlist | `we_n` | `cas_n` | `ras_n` | `cs_n` | `a` | `ba` | deepest in the controller | deepest on fast_clk |
|---|---|---|---|---|---|---|---|---|
| release 1.2 RTL and flow (commit 524ba28) | 11 | 11 | 8 | 9 | 9 | 5 | 11 | 11 |
| decision without masks, flat mapping | 7 | 4 | 8 | 9 | 8 | 5 | 10 | 10 |
| decision without masks, controller mapped on its own (commit e65857a) | 5 | 5 | 6 | 6 | 6 | 4 | 6 | 9 |

The 11-level path into the write-enable flop of the release 1.2 netlist starts at the readback room
flop of the host bridge (`host_readback.sv`, named after the trace FIFO's `take` net as the floorplan
manual found on the routed seeds), and passes LUTs named after the write issue term, the precharge
issue term and the row address selection, then five LUTs named after the command and its masked
selections.
The same RTL synthesized alone (`synth_ecp5 -nowidelut`, top `sdram_ctrl`) gives 6 levels at most.
ABC maps each module against the depth of its own deepest path, which in the flat design is a
15-level `core_clk` path in the front lanes; paths of the twice faster `fast_clk` are then remapped
for area up to that depth. The release 1.1 `keep` attributes on the decision's nets had held the
depth at 9, and the small changes of the design around them in release 1.2 let it grow to 11.

## The change

1. **Decision without masks.** Every issue term of the decision excludes the others in every state
   reached from the reset: the plan flops take at most one of burst, activate and precharge, the
   look-ahead slot goes only when the plan's own command does not, and the refresh and init terms need
   states in which the plan cannot go (`running` is set with the run state). The command pins are
   therefore an or of the issue terms, and the bank and address need no masks. The `keep` attributes
   are gone.
2. **Proof.** `tests/formal/sdram_issue` runs SymbiYosys (smtbmc with Yices, k-induction, depth 40)
   on the controller with every input free and the reset free after the first cycle. The assertions,
   in the controller under `FORMAL`, say that at most one issue term is true, that `running` equals
   the run state, and that the command, bank and address equal those of the priority chain of release
   1.1 computed beside them from the same issue terms. The issue terms are the same text as before,
   so the proof shows the new decision equal to the old one in every reachable state. Under `FORMAL`
   the power-up wait is 4 cycles instead of 10,240, so the base case reaches the run state; no
   assertion depends on it. The proof passed (the induction closed at its second step, the base case ran 40 steps, 1 s of wall time),
   and both broken copies in `run.py` failed with a counterexample from the reset: the look-ahead slot
   test without the plan's activate or precharge (a double issue at step 29) and the write command
   code without its write-enable term (step 25). It runs in CI as "formal proofs".
3. **Own mapping.** `make -C flow synth` first maps `sdram_ctrl` alone (`flow/yosys/synth_own.tcl`),
   reads the design with the controller as a black box, and after the design's mapping puts the mapped
   controller in its place and flattens it (`flow/yosys/synth.tcl`). read_slang records the
   controller's localparams as instance parameters; the script drops them, which is right only for a
   module without parameters of its own, as the controller is. Reading the whole design with
   read_slang's `--best-effort-hierarchy` instead was tried first and dropped: it changed the netlist
   of other units (49 more flops, 65 more carry cells and different names in the statistics, the
   register block and the pad logic).

The whole design takes 45,219 LUT4, 3,862 CCU2C and 29,633 flops after synthesis against 45,147, 3,874
and 29,632 before. The kept-copies check of the synthesis passed.

## Tests run on the change

| Test | Result |
|---|---|
| `tests/units/sdram_ctrl/run.py` | 15 passed, 0 failed |
| `tests/units/trace_capture/run.py` | 51 passed, 0 failed |
| `tests/formal/sdram_issue/run.py` | 3 passed, 0 failed (proof and two broken copies) |
| `tb/run_cases.py trace_readback_live trace_wrap trace_line_rate smoke` | 8 passed, 0 failed (with the host checker's bad copies) |
| `make lint` | no warning |

Out of context at 133 MHz (`make -C flow ooc UNIT=sdram_ctrl FREQ=133 FILES="rtl/core/sdram_ctrl.sv"
SEED=<n>`), 571 LUT4 and 447 flops after packing:

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| fe9b2aa, release 1.1 | 154.99 MHz | 155.64 MHz | 161.24 MHz |
| e65857a | 156.81 MHz | 152.49 MHz | 160.28 MHz |

The whole-design result is release 1.2 run C in `release_1_2.md`.

## Not done

The 9-level fast_clk path of the new netlist is the trace FIFO's Gray-to-binary decode of the
synchronized write pointer, in a module with both clocks and the FIFO cells, which is not mapped on
its own. The levels count LUTs only; where the cells land is the placer's.
