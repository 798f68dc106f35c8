# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three STS-12 streams are written into nine two-port 256x32 SRAM banks, and a crossbar builds the 36 STS-1 slots of
the east, west and drop outputs under a map that the BLSR APS engine commits at a frame boundary. The chip is one
flat block of about 54,000 cells with 87 pads on a 2,594 um die, in a 100-pin TQFP.

![Routed release 3.1, run 33](runs/lena_adm_route.png)

This is release 3.1, commit `8481633`: release 3.0's function, die, pad ring and package, with `REVISION` 0x0031, in
two grades of core clock on one layout, the standard grade at 133 MHz (7.518 ns) and the fast grade at 155.52 MHz
(6.430 ns). Two builds of that commit from empty `build/` folders (runs 33 and 34) gave every stage database and the GDS equal
to the byte, and the figures below are run 33's (`runs/027_release_3v1_repeatable_build.rst`); the later commits
change documents and records only.

The standard grade's sign-off gives SIGNOFF OPEN on the routing check's `tool:` row alone, and the fast grade's on
that row and on the rows of the locked runs whose cases hold only at 7.518 ns. Only SIGNOFF PASS is signed off, so the
chip is **not signed off**.

## Targets

| Target | Limit | Standard grade | Fast grade | From |
|---|---|---|---|---|
| Full-load power, typical corner | goal 117.4 mW at the standard grade | 106.54 mW | 111.23 mW | sign-off `power`, `goals` |
| Setup, every mode and corner | 0.25 ns uncertainty, 5% derate | +0.195 ns (`spi_miso`, slow corner; `clk` +1.350 ns) | +0.195 ns (the same path; `clk` +0.262 ns) | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.058 ns (fast corner) | +0.058 ns | sign-off `slack` |
| Slew, capacitance | the kit's limits | no pin over | the same | sign-off `electrical` |
| Core insertion delay | 3.5 ns | 3.357 ns (slow corner) | the same layout | `make clock-report` |
| Banks' clock lead | plan's windows, port B's by grade | 0.804 to 1.211 ns slow, 0.345 to 0.504 ns fast | the same, within 6.430 ns's port B window | `make clock-report` |
| Read latency | 5 cycles | 5 on all nine banks | 5 | `make read-latency` |
| Carried rate | three 622.08 Mb/s streams, no slip | 622.08 Mb/s, 0 slips | the same | locked bench, `workload` |
| Idle standard-cell power | 15% of full load | 11.50% | 11.57% | `make idle-power` |
| Die | rule's square within the 2,594 um outline | rule 2,586 um, die 2,594 um | the same | `make die-rule` |
| Static IR drop | 3% | 0.44% | 0.50% | sign-off `ir` |
| DRC, LVS | no marker, clean | 0 markers, clean | the same | sign-off `drc`, `lvs` |
| Routing | signals on Metal1 to Metal5 | open on the `tool:` row | the same | sign-off `routing` |
| Testbench | locked bench on RTL and netlists | 12 runs, 24 gate-level runs, 99.77% of lines, 93.3% of mutants, range runs | 3 locked runs fail (cases for 7.518 ns), so gate-level, coverage and mutants stay open | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Cells | ceiling 62,000 | 37,364 in synthesis, 54,411 placed | the same | sign-off `size` |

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

## Closed and open

Closed:

- One commit builds one layout: `optimize_mirroring`, the first command whose database differed between builds, is
  replaced by the project's own rule in the database's order, and the GDS carries no time stamps. Runs 33 and 34
  agree to the byte at every stage, at every traced command and in the GDS.
- A closing gate ends the ECO stage and stops any build that misses a limit at either grade (run 32 would have been
  stopped), and the slow ECO round buffers gates that have no larger size on failing paths.
- `make clock-report` judges port B's bank clock lead against a window of its own at each grade.
- Buffer removal: the cause of `GRT-0013` is known and its gain measured (0.02 to 0.05 ns at global route).
- `REVISION` 0x0031, and the identification sequence tells six releases apart.
- Both sign-offs and every own check gave the same results in runs 33 and 34, and CI (`bash .ci/run`, empty HOME, new
  clone) passed at `8481633` and at `cea0094` (13 of 13, 18 min 28 s).

Open:

- The routing check's `top_layer` item counts the 71 ports on TopMetal2 over the bond pads (`tool:` row, tried
  again with sign-off 1.6d in runs 33 and 34); `make signal-layers` stands in. The chip is therefore not signed off.
- At the fast grade the three locked runs whose cases hold at 7.518 ns alone, and the gate-level, coverage and mutant
  checks that need them; 15 pairs of run and period without a range case; no fixed-phase case (review P4).
- Buffer removal stays off in the repair and ECO rounds. Port B's window rests on two layouts, and hold into port A
  needs more fast lead than the report's lower end (review P5).
- Review findings P16, P20 and P25; releases 1.0 to 1.2 were not rebuilt on this machine, and release 2.0's rebuild
  fails one slew pin. Release 3.0's own commit does not rebuild its layout.
- Known weaknesses kept as specified are listed in `doc/design_review.rst`.

## Use

The project needs Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, the IHP SG13G2 PDK in
`$PDK_ROOT` and the sign-off command `signoff`. The test command is `make ci`. `make signoff THREADS=4
ROUTE_THREADS=8` builds the layout into `build/` and signs off both grades. `doc/releases.rst` lists the other
commands and the hand-off views.
