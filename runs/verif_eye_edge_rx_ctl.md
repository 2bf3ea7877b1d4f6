# RX_CTL in the PHY model's eye

Until this change the PHY model inverted the data pins of a port whose delay cells were outside its eye and left
RX_CTL alone, so a move garbled bytes but never a frame boundary, and the specification's outcomes of a garbled
RX_CTL were not simulated. The model now inverts RX_CTL as well, from the count of the port's fifth cell. A frame
that leaves the eye after its SFD then ends early with a bad FCS, with `rx_error` when the count changes between
the byte's two samples, and the idle after a frame sent outside the eye reads as a carrier and loses one start.

## Case

`eye_edge_rx_ctl` moves port 1 between counts 64 and 74 by 24 `RX_DELAY[1]` writes 7 us apart, across the upper
edge of the default eye (55 to 70), while 560 frames of 64 to 600 bytes arrive on ports 0 to 3 at line rate. The
model bounds port 1's counters by its 140 frames plus the 24 passes and requires each outcome at least once. The
DELAYF models step on `core_clk`, which has two phases against a receive clock of exactly 125 MHz, so port 1 runs
120 ppm fast.

| Run of `eye_edge_rx_ctl` | Garbled results | Ended early | With `rx_error` | Lost starts |
|---|---|---|---|---|
| port 1 at 0 ppm | 10 | 10 | 10 | not read |
| port 1 at 120 ppm (committed) | 10 | 10 | 5 | 40 |
| committed, PHY model without RX_CTL in the eye | 11 | 0 | 0 | at least 1 |

The committed run's `M` line of port 1 and its line in the full run (`python3 tb/run_cases.py -j 3`):

    M 1 101 11 6 0 0 0 1 0 0 40
    PASS eye_edge_rx_ctl: frames 560 sequenced 560 results 531 ends 531 dropped 29 ... garbled 10 ended_early 10 rx_error 5 spurious 0; host commands 243, stats 184, records 560, accounted 531, garbled 10, ended early 10, rx error 5, lost start 40 (22 s, 39 us/s)

Port 1 counted 101 good frames, 11 FCS errors, 6 receive errors and 1 runt, each within its bound of 0 to 140 or 164.
Ports 0, 2 and 3 matched exactly. With RX_CTL garbled, `eye_scan_offset` now ends its 2 garbled frames early with
`rx_error` (it garbled 3 frames after the SFD before), and `rx_delay_resets` 1. Both pass with the new bounds.

## Bad inputs

Each was run on `eye_edge_rx_ctl` in a scratch copy with its own build folder and was not committed.

| Planted change | Outcome |
|---|---|
| PHY model leaves RX_CTL out of the eye | `port 1: no frame shows the outcome ended_early` and `rx_error` |
| `mac_rx` counts a lost start only in the preamble | `port 1: no frame shows the outcome lost_start` |
| `mac_rx` end record one byte longer when `rx_error` is set | `port 1 frame 49: garbled frame of length 384 delivered 379 bytes`, 5 mismatches |

The host checker's unit tests also fail the case on the fake device, which garbles nothing, with all three
outcomes missing.

## Not reached

No run started a frame inside another (a byte 0xD5 or a run of 0x55 ending in 0xD5 as the first byte sampled after
the count re-enters the eye). The scoreboard accepts such a frame on a moving port only with an FCS error, but
that path has not run. The bounds of port 1's counters are loose, and only the presence of each outcome is
required, not its count.
