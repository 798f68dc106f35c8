# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three byte-wide STS-12 streams (east line, west line, add bus) cross into a 133 MHz core, are checked for B2 and K-bytes
and written into nine two-port 256x32 SRAM banks. A crossbar reads all nine banks at one address and builds the 36
STS-1 slots of the east line, west line and drop bus outputs, one column per core cycle, under a map page and squelch
mask that the BLSR APS engine commits at a frame boundary. The chip is one flat block of about 54,200 placed cells with
an 87-pad ring on a 2,594 um square die, and ships in a 100-pin TQFP.

![Routed release 2.0, run 23](runs/lena_adm_route.png)

This is release 2.0, a base-layer respin that carries release 1.2's function in release 1.0's die, pad ring and
package, with clock gates on the registers that load rarely, a clock tree sized for power, spare cells from the base
flow and a `REVISION` register (0x0020) whose minor number a metal-only release can step. The figures below come from
run 23 (`runs/021_setup_closure.rst`) at commit `9d00301`: a new clone whose `build/flow/` held run 19's stages, so
that `make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record` redid the ECO rounds, the GDS, the views and the
sign-off, and kept every earlier stage, whose inputs were unchanged. Run 19 (`runs/019_release_2v0_signoff.rst`) is the
same command at `9f4d835` from a new checkout with an empty `build/`. Both gave SIGNOFF OPEN, open only on the routing
check's `tool:` row, so the chip is **not signed off** (only SIGNOFF PASS is). The commits after `9d00301` change
no stage input and no sign-off configuration; they change documents, records and the spare check's script
(`67284b3`), which passes on run 23's database.

## Targets and results

"Sign-off" names a group of the `signoff` command. Every figure is release 2.0's, from run 23 unless another run is named.

| Target | Limit | Result | From |
|---|---|---|---|
| Full-load power, typical, locked bench's workload | at most 117.4 mW (goal) | 106.30 mW (release 1.0 117.42, release 1.2 129.57) | sign-off `power`, `goals` |
| Core clock setup, every mode and corner | 133 MHz (7.518 ns), 0.25 ns uncertainty, 5% derate | +0.320 ns (`func`, slow, `spi_miso`; core clock +0.360; release 1.0 +0.255 with the same Liberty; run 19 +0.088) | sign-off `slack` |
| Hold, every mode and corner | 0 ns, 0.05 ns uncertainty | +0.062 ns (`shift`, fast) | sign-off `slack` |
| Core insertion delay | 3.5 ns | 3.257 ns (slow) | `make clock-report` |
| Banks' clock lead | 0.60 to 1.25 ns slow, 0.20 to 0.55 ns fast (clock plan) | 0.806 to 1.112 ns, 0.353 to 0.458 ns | `make clock-report` |
| Clock-pin slew | 150 ps, typical | 127.2 ps | sign-off `clocks` |
| Crossings | every one synchronized or qualified | 13 of 13 items pass | sign-off `crossings` |
| Read latency | 5 cycles, every bank | 5 on all nine | `make read-latency` |
| Carried rate | three 622.08 Mb/s streams, no slip | 622.08 Mb/s, 0 slips | bench `test=workload` |
| Idle standard-cell power | 15% of full load | 11.51% (4.78 mW) | `make idle-power` |
| Die | rule's square within the 2,594 um outline | rule 2,586 um, die 2,594 um | `make die-rule`, sign-off `goals` |
| Static IR drop | 3% | 0.53% | sign-off `ir` |
| DRC | no marker | 0 markers (863 rules) | sign-off `drc` |
| LVS, equivalence, routing, antennas | clean | LVS clean, equivalence passes; routing open on the `tool:` row | sign-off `lvs`, `equiv`, `rtl`, `routing`, `antenna` |
| Testbench | locked bench on RTL and netlists | 12 runs pass; lines 99.77%, branches 99.15%; mutants 28 of 30, 20 of 20 | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Scan | every chain shifts | 24 of 24 chains, 7,988 flops with 240 spares | `make scan-shift` |
| Spares | every unit within 150 um, 90% | 80 clusters, lowest share 94.1% | `make spare-check` |
| Cells | ceiling 62,000 | 37,196 in synthesis, 54,161 placed | sign-off `size` |

## Releases

A release is named by its commit; the repository holds no tag.

| Release | What it is | Commit | Built by | Last rebuilt |
|---|---|---|---|---|
| 1.0 | the chip as frozen | `4f5a8bf` | `make signoff` in a worktree of `b5f2f5f`, pinned threads | databases: run 20 (equal to run 16's); sign-off: run 17 (fails the moved lock only) |
| 1.1 | functional ECO on release 1.0's routed database: transmit ports realign after any core clock stop, `TX_EVENT` | `b5f2f5f` | the same command (ECO stages) | databases: run 20; last whole sign-off after run 16 |
| 1.2 | metal-only change on release 1.1's: register `REVISION` (0x0002) from 8 spare cells | `b5f2f5f` | the same command (metal stages) | databases: run 20; sign-off: run 17 (fails the moved lock only) |
| 2.0 | base-layer respin with release 1.2's function | `9d00301` (run 23) | `make signoff THREADS=4 ROUTE_THREADS=8` | run 23, SIGNOFF OPEN; run 19 from a new checkout, SIGNOFF OPEN |

The records of releases 1.0 to 1.2, their patches and the commands that rebuild them are in `doc/releases.rst`, with
the functional ECO procedure on release 2.0's database (`make patch-*`).

## Closed and open

Closed:

- Sources folded: `rtl/`, `tb/`, `model/` and `tests/cases/` are release 1.2's, equal to the lock; releases 1.0 to 1.2 build from `b5f2f5f` (`doc/releases.rst`).
- Specification and integration notes of release 2.0: `REVISION` 0x0020 with major and minor release numbers, the identification of four releases.
- RTL freeze at `677ef46`: clock gates on the transmit FIFO entries and the finished B2 registers, `REVISION` ties in pairs; die rule 2,586 um within the outline.
- Power: where release 1.2's 12.15 mW went (10.50 mW the new bench), gates and a tree sized for power; 106.30 mW against the 117.4 mW goal, idle 11.51%. Split by group and unit for releases 1.0, 1.2 and 2.0 in run 19's record.
- Clock tree: buffers sized to loads, the banks' lead produced and checked (window to 1.25 ns at the slow corner from run 18's routed paths), unit gates aligned; one Liberty revision (0.1.4) for flow and sign-off.
- Setup at the slow corner back above release 1.0's (+0.255 ns): +0.320 ns (core clock +0.360), from a repair margin, a buffer ahead of the `spi_miso` pad and sized-up fan-out buffers in the ECO rounds (runs 21 to 23).
- Spare cells in the base flow (80 clusters, spare flops on clock leaves and on scan chains), `make spare-check`, `make revision-ties`; `make metal-revision METAL_MINOR=1` ran on run 19's routed database (2 nets routed, 0 violations, minor number read back as 1).
- The functional ECO procedure runs on release 2.0's routed database (`make patch-*`, demonstrated on run 18's with `tests/eco_demo/`), and the metal rewire finds spare flops free (`make free-spares`).
- Flow faults mended: `slack_table` takes each clock's worst path; antenna rounds and rerouting in `flow/route_common.tcl`; the ECO rounds extract in a session of their own.
- Design review of release 2.0 (findings N1 to N9 in `doc/design_review.rst`).
- Hand-off: views, `make reports` (timing of both modes at three corners, power), pad list and bonding diagram renewed on release 2.0's database; interface margins in `doc/integration.rst` from run 23.
- CI (`bash .ci/run`, empty HOME, new clone) passed at `67284b3`: "ci: 6 passed, 0 failed" in 7 min 46 s; the commits after it change documents and records only.

Open:

- The routing check's `top_layer` item counts the 71 ports on TopMetal2 over the bond pads as nets above Metal5 (`tool:` row, tried again with sign-off 1.6d on run 18's layout); `make signal-layers` stands in. The chip is therefore not signed off.
- Run 23 is not a run from an empty `build/`: its stages up to the repair round are run 19's. A `make signoff` of the final commit from a new checkout has not been run.
- Releases 1.0 to 1.2: the sign-off part of `b5f2f5f`'s `make signoff` (two sign-offs side by side) has still not run to its end; run 20 rebuilt the databases only.
- The locked power goal (117.4 mW) is release 1.0's figure with its own bench and Liberty 0.1.3; on the locked bench and 0.1.4 release 1.0 reads 128.51 mW (review finding N6).
- Known weaknesses kept as specified: two commands during a clock stop, a request in the second synchronizer stage when `clk` stops, the stale column at multiples of eight frames; E2 placed once and no forward `fsync` steps in the bench.
- The bank lead windows of ports A and B are one window (review finding N5).
- The ECO rounds scale the extraction's resistance by the corner factor as well as its capacitance, which the sign-off does not, so their view of the slow corner is a little pessimistic.
- The functional ECO demonstration was not run through the locked bench, GDS or the sign-off, and its place stage buffers every net that gains a cell (185 patch cells, 457 buffers).

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for the layout picture and the bonding diagram), the IHP SG13G2 PDK in `$PDK_ROOT`, and the
sign-off command `signoff`, which judges every result and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through scan stitching, the floorplan and scan check and its self-test, the spare check and its self-test, and `signoff --early` on the stitched database |
| `make place` | synthesis, floorplan, power grid, global placement, spare cells, scan stitching and detailed placement in `build/flow/` |
| `make gds` | clock trees, global and detailed routing, the repair round and ECO rounds, and the GDS with seal ring and fill |
| `make views` | hand-off views in `build/flow/views/` (below) |
| `make reports` | timing of both modes at three corners and power at the typical corner, full load and idle, in `build/reports/` |
| `make signoff` | every stage to GDS and the views, then `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make checks` | the project's own checks: reset, read latency, die rule, idle power, signal layers, fill rules |
| `make range-assert` | the locked runs at 7.518 ns and the range cases at 6.430 to 6.500 ns with the RTL's assertions on, in `build/checks/range_assert/` |
| `make scan-shift`, `make clock-report` | shift simulation through every chain; insertion, skew and bank clock lead of every clock branch and the worst paths between branches |
| `make spare-check`, `make revision-ties` | content, ties, clocks and reach of the spare cells; the `REVISION` tie pairs with the pins they drive |
| `make metal-revision METAL_MINOR=N` | a later metal-only release: `REVISION`'s minor number stepped on the routed database, into `build/metal/` |
| `make patch-final PATCH_DIR=... PATCH_BASE=...`, `make patch-check` | functional ECO: the patches of a folder on a routed database, into `build/patch/`, and the proof of every endpoint against the patched synthesis |
| `make free-spares` | free spare cells of each kind in a database, spare flops included |
| `make bonding` | bonding diagram `doc/bonding.png` and the wire table in `doc/pads.rst`, failing on a crossing wire |
| `make ring-drc` | the pad ring alone through the kit's DRC deck |
| `make pad-list` | regenerates the pad list in `doc/pads.rst` (then `make bonding` adds the wires) |

| View | File in `build/flow/views/` | Corner and mode |
|---|---|---|
| GDS with seal ring and fill | `lena_adm.gds` | none |
| abstract | `lena_adm.lef` | none |
| netlist without fill and antenna cells | `lena_adm.v` | none |
| netlist with every cell and supply pins | `lena_adm_pg.v` | none |
| constraints | `lena_adm_func.sdc`, `lena_adm_shift.sdc` | `func`, `shift`, clock trees built |
| timing models | `lena_adm_slow.lib`, `lena_adm_typ.lib`, `lena_adm_fast.lib` | each corner in a session of its own, `func` |
| parasitics | `lena_adm_slow.spef`, `lena_adm_typ.spef`, `lena_adm_fast.spef` | each corner |

`build/` holds every generated file and is not part of the repository. A stage is redone when the content of its
inputs differs from the record that it left when it last ran (`build/flow/NAME.built`), so a checkout laid anew
rebuilds nothing that has not changed.
