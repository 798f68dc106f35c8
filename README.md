# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three STS-12 streams are written into nine two-port 256x32 SRAM banks, and a crossbar builds the 36 STS-1 slots of
the east, west and drop outputs under a map that the BLSR APS engine commits at a frame boundary. The chip is one
flat block of about 54,000 cells with 87 pads on a 2,594 um die, in a 100-pin TQFP.

![Routed release 4.0, run 37](runs/lena_adm_route.png)

This is release 4.0, commit `21a66f5`: release 3.1's die, pad ring and package with five corrections of its logic
and `REVISION` 0x0040, in two grades of core clock on one layout, the standard grade at 133 MHz (7.518 ns) and the
fast grade at 155.52 MHz (6.430 ns). Every SRAM input and every gate that an SRAM output drives has an antenna diode
beside it. Run 37 built the layout from an empty `build/` folder on a new machine, and the figures below are its own
(`runs/029_sram_antenna_diodes.rst`); no stage input changed after `9717460`, at which its stages ran. The later
commits change documents and records only.

The standard grade's sign-off gives SIGNOFF OPEN on the routing check's `tool:` row alone, and the fast grade's on
that row and on the rows of the locked runs whose cases hold only at 7.518 ns. Only SIGNOFF PASS is signed off, so the
chip is **not signed off**.

## Targets

| Target | Limit | Standard grade | Fast grade | From | Run |
|---|---|---|---|---|---|
| Full-load power, typical corner | goal 117.4 mW at the standard grade | 107.22 mW | 112.01 mW | sign-off `power`, `goals` | 37 |
| Setup, every mode and corner | 0.25 ns uncertainty, 5% derate | +0.259 ns (`spi_miso`, slow corner; `clk` +1.400 ns) | +0.259 ns (`spi_miso`, slow corner; `clk` +0.312 ns) | sign-off `slack`, `make reports` | 37 |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.059 ns (fast corner) | +0.059 ns | sign-off `slack` | 37 |
| Slew, capacitance | the kit's limits | no pin over | the same | sign-off `electrical` | 37 |
| Core insertion delay | 3.5 ns | 3.441 ns (slow corner) | the same layout | `make clock-report` | 37 |
| Banks' clock lead | plan's windows, port B's by grade | 0.725 to 1.194 ns slow, 0.316 to 0.489 ns fast | the same, within 6.430 ns's port B window | `make clock-report` | 37 |
| Read latency | 5 cycles | 5 on all nine banks | 5 | `make read-latency` | 37 |
| Carried rate | three 622.08 Mb/s streams, no slip | 622.08 Mb/s, 0 slips | the same | locked bench, `workload` | 37 |
| Idle standard-cell power | 15% of full load | 12.02% | 12.07% | `make idle-power` | 37 |
| Die | rule's square within the 2,594 um outline | rule 2,590 um, die 2,594 um | the same | `make die-rule` | 37 |
| Static IR drop | 3% | 0.50% | 0.57% | sign-off `ir` | 37 |
| DRC, LVS | no marker, clean | 0 markers, clean | the same | sign-off `drc`, `lvs` | 37 |
| Antennas, with the metal and gates inside the SRAMs | the kit's rule (200; up to 220 stands under the strict deck) | no gate at 200 or over | the same layout | `make antenna-strict` | 37 |
| Routing | signals on Metal1 to Metal5 | open on the `tool:` row | the same | sign-off `routing` | 37 |
| Testbench | locked bench on RTL and netlists | 12 locked runs and the extra benches, 24 gate-level runs, 99.77% of lines, 93.3% of mutants; the six timing corner case runs also on the routed netlist | 3 locked runs fail (cases for 7.518 ns), so gate-level, coverage and mutants stay open | sign-off `bench`, `gatesim`, `coverage`, `mutants`; `make extra-gatesim` | 37 |
| Cells | ceiling 62,000 | 37,746 in synthesis, 57,637 placed (with 3,271 antenna diodes, 3,052 of them at the SRAMs) | the same | sign-off `size` | 37 |

## Releases

A release is named by its commit. `doc/releases.rst` gives the commands that rebuild each one.

| Release | What it is | `REVISION` | Commit | Last rebuilt |
|---|---|---|---|---|
| 1.0 | the chip as frozen | none | `4f5a8bf` | run 20 (databases), built from `b5f2f5f` |
| 1.1 | functional ECO on release 1.0 | none | `b5f2f5f` | run 20 (databases) |
| 1.2 | metal-only change on release 1.1 | 0x0002 | `b5f2f5f` | run 20 (databases), run 17 (sign-off) |
| 2.0 | base-layer respin of release 1.2 | 0x0020 | `9d00301` | run 24 from `2ae5caf`, one slew pin over |
| 3.0 | release 2.0 in two grades | 0x0030 | `960fac8` | run 31 |
| 3.1 | release 3.0 built to repeat | 0x0031 | `8481633` | runs 33 and 34 |
| 4.0 | release 3.1 with five logic corrections, new base layers | 0x0040 | `21a66f5` | run 37 |

The functional ECO and metal-only scripts of releases 1.1 and 1.2 stay in the tree, outside `make signoff` and CI.
`make patch-final` and `make patch-check` last ran at `8201cc0` on run 18's database of `a2f06fe`, and `make
metal-revision` in run 19 at `9f4d835`.

## Closed and open

Closed:

- Antennas at the SRAMs: each of the nine SRAMs' 308 inputs and each of the 288 gates that their outputs drive has an
  antenna diode within 60 um on its net (`flow/macro_diodes.tcl`, 3,052 diodes in run 37). `make antenna-strict`
  runs the kit's antenna deck in the strict form that counts a driver or diode only from the layer that joins it, on
  the final GDS with the metal and gates inside the SRAMs: on run 37's GDS no gate reaches the rule's 200 (1,359 s on
  4 threads). With every diode taken out of the streamed GDS of run 37's first build, it failed 830 gates, 742 of
  them inside the SRAMs. It is part of `make signoff`, and its self-test (in `make ci`) fails a gate whose diode
  joins only through Metal2, which the kit's deck passes.
- Five logic faults of release 3.1 are corrected at their causes: an APS evaluation holds `NODE` from its start, SD
  and SF of a side change in one cycle, a receive write that meets the read of its address is dropped, two close
  restarts of the transmit timing each reach the pins 24 edges after them, and a forwarded clock's gate enable
  changes only at a `ref_clk` edge. Six runs in two extra benches fail on release 3.1's RTL and pass on release 4.0's,
  in RTL simulation and on run 37's routed netlist (`make extra-gatesim`).
- `REVISION` 0x0040, and the identification sequence tells seven releases apart.
- The limits round's setup guard strengthens a path with no hold buffer left, the buffers that the ECO rounds hold
  get their supplies first, and the typical round's clock split takes the registers within 150 um of a clock pin over
  the slew limit. Run 37's ECO stage, built again with that split, passed the closing gate, and both sign-offs gave
  what release 3.1's did, with every own check passing (`make signoff`, exit status 0).
- The interface specification states when an evaluation reads its inputs, when SD and SF change, the dropped receive
  write, two close restarts, reset entry of the forwarded clocks, and nine further rules (`REVISION`'s reset, `COMMIT`
  read, the K filter at realignment, an unaligned port, `EVENT` bit 13, `K_TX_*`, unwritten positions before LOC,
  `TX_EVENT` with a restart in a gap, the read side at idle).
- CI (`bash .ci/run`, empty HOME, new clone) passed at `68e7f86` (14 of 14, 19 min 58 s, alone on the machine) and
  at `2df819d` (14 of 14, 24 min 28 s, beside run 37's flow).

Open:

- The routing check's `top_layer` item counts the 71 ports on TopMetal2 over the bond pads (`tool:` row, tried
  again with sign-off 1.6d in run 37); `make signal-layers` stands in. The chip is therefore not signed off.
- The sign-off's antenna check reads the router's view and does not see the metal inside the SRAMs; `make
  antenna-strict` judges it in its place. The flow seats the SRAMs' diodes by distance and does not steer the layer
  on which the router joins them, so a new layout is judged only by that check on its GDS.
- At the fast grade the three locked runs whose cases hold at 7.518 ns alone, and the gate-level, coverage and mutant
  checks that need them; 15 pairs of run and period without a range case; no fixed-phase case (review P4). The six
  new runs are in the standard grade's configuration only.
- The ECO rounds' pad and gate enable buffers are looked up by a name that the tool has changed, so they are not held
  against later repairs.
- The core grows with the synthesized area: the die rule leaves 4 um of the 2,594 um outline, and the insertion
  delay 0.059 ns of its 3.5 ns limit.
- Buffer removal stays off in the repair and ECO rounds. Port B's window rests on two layouts, and hold into port A
  needs more fast lead than the report's lower end (review P5).
- Review findings P16, P20 and P25; releases 1.0 to 1.2 were not rebuilt on this machine, release 2.0's rebuild
  fails one slew pin, and release 3.0's own commit does not rebuild its layout. Release 3.1's layout was not rebuilt
  beside release 4.0. The earlier releases' layouts have no diodes at the SRAMs and were not run through `make
  antenna-strict`.
- The interface specification (Transmit port) gives K1 and K2 as those that the engine holds when positions 361 and
  362 are read, while the RTL takes them four `clk` edges later, when the column is valid. An evaluation starts at
  the request of position 684, far from both, so by that reasoning no pin differs, but the sentence is not exact.
- CI's time is at its aim of 20 minutes: 19 min 58 s at `68e7f86` alone on the machine, 24 min 28 s at `2df819d`
  beside a flow run. The mutant check, whose runs include the six timing corner case runs, took 13 min 5 s and
  16 min 37 s of them.
- Known weaknesses kept as specified are listed in `doc/design_review.rst`.

## Use

The project needs Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, the IHP SG13G2 PDK in
`$PDK_ROOT` and the sign-off command `signoff`. The test command is `make ci`. `make signoff THREADS=4
ROUTE_THREADS=8` builds the layout into `build/` and signs off both grades. `doc/releases.rst` lists the other
commands and the hand-off views.
