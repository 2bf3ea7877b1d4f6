# Register block, out-of-context timing

The register block (`register_block`) with its two MDIO masters was synthesized and placed alone with the project flow:

    make -C flow ooc BUILD=../build/rs UNIT=register_block FREQ=67 FILES="rtl/core/mdio_master.sv rtl/core/register_block.sv"

The run used the ECP5 cell library, the gate pass with port enables, seed 1 and the static placer. The target is 67 MHz, a third above the 50 MHz core clock.

## Result

| Fmax | LUT4 sites | FF | LUT RAM slices | EBR |
|---|---|---|---|---|
| 193.46 MHz | 675 | 437 | 0 | 0 |

Synthesis gives 541 LUT4, 50 CCU2C and 437 flops.

    Info: Max frequency for clock 'clk': 193.46 MHz (PASS at 67.00 MHz)

The first run met the target and nothing was changed for timing. The carry cells are the two saturating 32-bit ECC counts and the MDIO phase and bit counters.

## Open points

Only seed 1 was run, and nextpnr reports no hold slack for passing paths. The MDIO pads and the synchronizers' input paths are outside this run.

## After the last RTL changes

The unit was placed and routed again on seed 1 with the same command (build folder `build/lead/ooc2`) on the RTL of commit 85bbad2, after the Icarus cast and the MDIO clock divided by 24.

```
utilization LUT4               670 of  83640   0.8%
utilization FF                 437 of  83640   0.5%
utilization EBR                  0 of    208   0.0%
fmax clk                                        180.90 MHz target    67.00 MHz PASS
```

## With the MDIO frame logic on the board reset

Commit f7d5ace moves the MDIO masters' frame logic onto a second, board-only reset, so a core reset lets a
frame run to its end. The unit was placed and routed again with the same command on seeds 1 to 3 (build
folders `build/ooc_rb`, `build/ooc_rb2`, `build/ooc_rb3`):

| Seed | Fmax | LUT4 sites | FF |
|---|---|---|---|
| 1 | 176.58 MHz | 838 | 439 |
| 2 | 185.49 MHz | 838 | 439 |
| 3 | 184.91 MHz | 838 | 439 |

Every seed meets 67 MHz, and nextpnr reports no hold violation.
