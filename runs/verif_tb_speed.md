# Testbench speed

The full-length runs need a faster simulator, the quarter-second trace case above all, which simulates
252 ms. Every variant below was run on the same scratch case, a copy of `trace_line_rate` cut to 22,400
frames (2.03 ms of traffic, 3.44 ms simulated with the SDRAM start and the readback), on the RTL of
commit ca037fd. Each `results.log` was compared with that of the unchanged build and was identical in
every variant, as were the `H`, `D` and `P` lines of `host.log`.

A profile of the unchanged build (`perf record`, 60 s of the scratch case) spent 25% in
`_eval_act`, 18% in `_eval_triggers_vec__act` and 7% in `_eval_nba`, so most of the time goes into the
design's own evaluation and the trigger test of every time step. The timing scheduler took about 8%, the
PHY models' coroutines about 2% and string formatting 0.3%. Library helpers that an optimizing compiler
inlines (`std::forward`, `vector::clear`, `shared_ptr` copies) appeared as functions of their own.
Verilator's makefile compiles the slow files with no optimization and the runtime library at `-Os`, and
the cure was to compile both at `-O2`.

The machine was shared with other jobs (load 12 to 19 on 15 cores), so wall times moved by up to 25%
between runs. Variants were therefore compared with the unchanged build running at the same time.

| Build | Wall time | Unchanged build beside it | Change |
|---|---|---|---|
| `--threads 2` | 227 s | 113 s | 2.0 times slower |
| `--threads 4` | 399 s | 113 s | 3.5 times slower |
| slow files and library at `-O2` | 126 s, 96 s | 146 s, 112 s | 14% faster |
| the same with `OPT_FAST=-O3` and Verilator `-O3` | 125 s | 141 s | no gain over the above |
| library at `-O2`, slow files unoptimized | 163 s | 153 s | no gain |
| slow files and library at `-O2`, profile-guided from `line_rate_mix` | 96 s | 96 s (`-O2` build) | no gain |
| slow files and library at `-O2`, checks formatted only on a failure (committed) | 79 s | 96 s | 18% faster |

`tb/build.sh` now compiles the slow files and the runtime library at `-O2` and stays on one thread. The scratch case
ran at 35.7 simulated us per second against 30.6 before (96 s and 112 s, run side by side). The netlist
smoke build keeps its slow files unoptimized, because they hold the netlist's whole settle logic.

The SDRAM and USB FIFO models formatted the message of every timing check before knowing whether it
failed. They now format it only on a failure and count their checks as before, so the scratch case still
reports 1,485,805 SDRAM and 310,048 USB checks with no error. Together with the compiler settings the
committed build ran the scratch case in 79 s against 96 s for the unchanged build beside it, 43.6 against
36.0 simulated us per second. About 4 of the 18 points may come from the models, but that is within the
noise of these runs.

With the committed build every CI case passed (`python3 tb/run_cases.py -j 3`, 45 passed, 0 failed, 6 min
at three cases at a time), and `smoke`, `deep_mix`, `drift`, `errors`, `reset_core` and `trace_wrap` wrote
the same `results.log` and `host.log`, byte for byte, as the unchanged build.

Not done: `--x-assign` and `--x-initial` were left as they are, because the only setting that could help,
`fast`, may change the initial values that `--x-initial-edge` relies on. Profile-guided optimization of
the C++ was tried and gave nothing, so it is not in the build.
