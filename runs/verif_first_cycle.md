# First transfer after a receive and a transmit reset

The first-cycle table of the test plan had no row for the receive domains or the transmit domain. Two cases now
make those transfers at the RGMII pins, with edges counted from the rise of the port's own `rx_rst_n` or
`tx_rst_n`, which the testbench reads inside the core (and the netlist run now keeps).

## Receive

`first_edge_rx0` resets receive domain 0 for 3 us while port 0 is inside a 539-byte frame. The PHY model holds
the next frame, a 300-byte VXLAN frame, until `rx_rst_n` of port 0 has fallen and risen, and centres its first
preamble nibble on the next rising edge. The design takes it, and no RTL change was needed: the crossing FIFO
restarts while the domain is still held, and the state machine goes idle at edge 1 and sees the preamble at edge 4.

    [65250000 ps] port 0: first RX_CTL high at rx_clk edge 1 after the receive reset, RXD 5
    Q 0 77 19 7254 2941 7 2 0 364 1      (the cut frame, aborted at 364 bytes)
    Q 0 0 20 8014 3282 23 5 0 300 0      (the first-edge frame, whole)

## Transmit

A PAUSE request pending at a transmit release cannot be taken at edge 1. The reset also restarts the PAUSE image
handshake, and the core side recomputes the image FCS before it publishes it again. The take is at the fourth
`tx_clk` edge after `core_clk` edge 63 of the release, edge 159 to 161 depending on the clock phase. The
specification (Resets) now gives this rule, and the testbench checks that exact edge rather than edge 1. No RTL
was changed, because the request is delayed, not lost.

`first_take_tx` gates the engines off so that port 0's buffer passes `PAUSE_HIGH`, sends the first PAUSE, and
then resets the transmit domain for 2 us while the request is still pending:

    [98548001 ps] port 0: transmit reset released at 97244 ns, PAUSE taken at tx_clk edge 160, core_clk edge 63 at 98492 ns gives edge 160

A run with a temporary monitor inside `mac_tx`, not committed, showed the request at the synchronizer output at
edge 2, the image published at 98,492 ns, copied at 98,516 ns and the state machine leaving idle at 98,524 ns,
which is edge 160.

## Results

`python3 tb/run_cases.py -j 3` on commit 4084863, every CI case. The reset cases (`reset_*`, `r7_clock_loss`,
`r8_domain_resets`, `r9_tx_reset_stamps`) pass with the new check that no frame starts on the transmit pins in reset.

| Check | Before | After |
|---|---|---|
| first-cycle rows at the pins | usb only | usb, `rgmii_rxc_0`, `tx_clk` |
| `first_edge_rx0` | none | PASS, preamble at edge 1, 16 s |
| `first_take_tx` | none | PASS, take at edge 160 as the rule gives, frame whole and counted, 28 s |
| `first_edge_rx0_late` (+rx_first_edge_late) | none | PASS, caught "edge 2 ... not at edge 1" |
| `first_take_tx_early` (+tx_first_take_early) | none | PASS, caught "expected edge 159" |
| every CI case and bad copy | 45 passed | 49 passed, 0 failed (43 cases, 6 copies), 9 min 25 s at `-j 3` |

## Not checked

The take itself is not seen at the pins, only TX_CTL three edges later, and the request's own synchronizer is
hidden behind the 160-edge image handshake. A receive frame that starts at edge -1 or 0, which the RTL also
accepts, is not tested, because the PHY model learns of the release only after it. The netlist smoke run was not
repeated with the two added observation nets.
