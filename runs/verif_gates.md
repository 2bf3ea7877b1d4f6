# Port and rejoin gates of release 1.4: cases, benches and planted faults

The release 1.4 gate RTL (port gate in `mac_port`, `mac_buffer` and `mac_rx`; rejoin gate in `front_lane` and
`rejoin`; event qualification in `statistics`) was run against the gate cases at the pins, the gate unit benches and
the bound gate checks of `tb/gate_checks.sv`, on main between commits 4bc8d7d and 4d24bc7 (the RTL of both is the
same apart from a simulation-only guard in `mac_rx`). The same cases on the release 1.3 RTL are in
`runs/verif_gates_r13.md`.

## Cases at the pins

    python3 tb/run_cases.py -j 10 port_gate_steps gate_last_edge gate_cancel rejoin_gate_steps gate_rejoin_and_port \
        gate_port_engines gate_rx_reset gate_core_reset fifo_full_cut registers smoke
    python3 tb/run_cases.py --all --build build/tb_long -j 2 gate_long_drops gate_port_down
    python3 tb/run_cases.py --build build/tb_ci

| Case | Release 1.3 | Release 1.4 | Wall time (1.4, ten side by side) |
|---|---|---|---|
| `port_gate_steps` | fails: held `frame_ok` (375 for 275), 46 credits lost on port 6 | passes: 2,400 frames, 2,270 results, 130 dropped while disabled, every counter exact | 29 s |
| `gate_last_edge` | fails: `lost_start` 230 for 80 | passes: 80 lost starts counted once | 17 s |
| `gate_cancel` | fails: the frame in progress cut to 96 bytes | passes: 401 of 401 | 10 s |
| `rejoin_gate_steps` | fails: rejoin assertion, results lost and out of order | passes: 2,400 of 2,400 released once and in order | 34 s |
| `gate_rejoin_and_port` | fails: rejoin assertion | passes | 19 s |
| `gate_port_engines` | fails: a frame cut, three lost uncounted | passes after the model fix below | 21 s |
| `gate_rx_reset` | fails: no drops counted while disabled | passes: 13 dropped while disabled, counted | 11 s |
| `gate_core_reset` | passes apart from `GATE_STATUS` | passes, every gate open after the reset | 24 s |
| `fifo_full_cut` | fails: the frame cut at 428 bytes | passes: the frame completes, later frames counted | 10 s |
| `gate_port_down` (outside CI) | fails: no drops counted | passes: 158 dropped while disabled after the clock returned | 108 s |
| `gate_long_drops` (outside CI) | not run | passes: 66,400 frames, 637 received, 65,763 dropped while disabled and counted exactly | 1,242 s |

In `port_gate_steps` the 100 stop requests reached the core 0 to 116 core cycles after the port's last `frame_ok`
and 1 to 108 cycles after its last end record, so the writes step across the frame end, the credit return and the
event pulses. The whole CI set of 90 cases (with the checker self-tests) passed on 4bc8d7d's RTL with the gate
checks bound.

The first run of `gate_port_engines` on the release 1.4 RTL failed with `trace index 91 holds port 1 frame 129,
which is outside the capture`. The case clears port 1 inside an engine gate whose own reopening write sets every bit,
and the reference model closed each event's gate only at its own reopening write. The model now follows every
`UNIT_ENABLE` write in time order (ff87b08), and the case passes.

## Unit benches

| Bench | Result | Broken copies, each caught |
|---|---|---|
| `tests/units/mac_gate` | 3 seeds pass (seed 3: 3,000 frames, 1,878 delivered, 1,122 dropped while disabled, 658 stops, 650 closures, 82 cancels, 82 of 82 PAUSE frames counted, 0 held event cycles), 51 s | gate closed without `lane_idle`, gate closed before the echo, drops not counted |
| `tests/units/rejoin_gate` | 3 seeds pass, about 520 stops and 470 closures each | rejoin blind to started frames (V1, caught first by the bound gate check), rejoin without `on_1` |
| `tests/units/statistics` | 4 seeds pass, the worst access pattern folds at exactly 256 cycles | 8-bit pending counts, no port qualification, no rejoin qualification |
| `tests/units/mac_fifo_full` | 3 seeds pass with the core side held by the bench | the three release 1.3 copies |

Two defects were found by the MAC bench on the way. The lost-start catch-up raised one false event at every link
loss once any lost start had been counted, because `link_enable` reset its synchronizer at once and the count seen
only at the next edge (in release 1.3 as well); the drop catch-up had the same fault. Both are held off while
`link_enable` is low (86ff3f4). `mac_rx`'s emitted-count assertion fired at time zero under `--x-initial-edge`,
before any reset; it now checks only after the first link reset (4d24bc7).

## Planted faults

Rows m038 to m047 were drawn on the port stop sequence, the rejoin's run and idle terms, the event qualification and
the lane's idle term and committed (b72b110) before their first run. Their verdicts are in the table and in
`doc/mutation.rst`.

## Not run or not shown

- No top-level case places a PAUSE frame at a gate's last edge. The MAC bench steps stop requests across PAUSE
  frames from the rise of `xoff`, and the PAUSE events are counted on the ungated clock.
- A lane that counts credits without `rejoin_clocked` cannot fail: a credit rises only at an edge that clocks the
  rejoin, and the rejoin's busy term keeps its gate open over the next edge. The qualification is kept, and the
  broken copy is left out of the bench.
- The rejoin bench keeps every port gate open and models the engines.
- Stops at the pins are placed by host write time, so the core cycle that each write reaches is printed, not chosen.
- The model's window at each gate edge is 7.4 us wide (the host's core latency bound), so frames near an edge may
  go either way; the per-port sum of results, drops and counted frames and every counter stay exact.
