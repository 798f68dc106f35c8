# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three byte-wide STS-12 streams (east line, west line, add bus) cross into a 133 MHz core, are checked for B2 and K-bytes
and written into nine two-port 256x32 SRAM banks. A crossbar reads all nine banks at one address and builds the 36
STS-1 slots of the east line, west line and drop bus outputs, one column per core cycle, under a map page and squelch
mask that the BLSR APS engine commits at a frame boundary. The chip is one flat block of about 54,200 placed cells with
an 87-pad ring on a 2,594 um square die, and ships in a 100-pin TQFP.

![Routed release 1.0 (no picture of release 2.0 yet)](runs/lena_adm_route.png)

This is release 2.0, a base-layer respin that carries release 1.2's function in release 1.0's die, pad ring and
package, with clock gates on the registers that load rarely, a clock tree sized for power, spare cells from the base
flow and a `REVISION` register (0x0020) whose minor number a metal-only release can step. The figures below come from
run 18 (`runs/018_release_2v0.rst`), one `make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record` of commit
`a2f06fe` in a new checkout with an empty `build/`. The chip is **not signed off**: run 18 gave SIGNOFF FAIL (crossings,
slack and DRC failed, routing open on its `tool:` row). The fixes of those three are committed after it and have not
been run through the flow, so release 2.0 has no passing database yet.

## Targets and results

"Sign-off" names a group of the `signoff` command. Every figure is release 2.0's, from run 18.

| Target | Limit | Result | From |
|---|---|---|---|
| Full-load power, typical, locked bench's workload | at most 117.4 mW (goal) | 106.30 mW (release 1.0 117.42, release 1.2 129.57) | sign-off `power`, `goals` |
| Core clock setup, every mode and corner | 133 MHz (7.518 ns), 0.25 ns uncertainty, 5% derate | -0.278 ns (`func`, slow, one crossbar path; fix committed, not run); `shift` +0.757 ns | sign-off `slack` |
| Hold, every mode and corner | 0 ns, 0.05 ns uncertainty | +0.056 ns (fast) | sign-off `slack` |
| Core insertion delay | 3.5 ns | 3.257 ns (slow) | `make clock-report` |
| Banks' clock lead | 0.60 to 1.00 ns at the slow corner (plan) | 1.00 to 1.11 ns at nine bank pins: fails | `make clock-report` |
| Clock-pin slew | 150 ps, typical | 127.5 ps | sign-off `clocks` |
| Crossings | every one synchronized or qualified | 70 unlisted (release 1.1's entries; added, not run) | sign-off `crossings` |
| Read latency | 5 cycles, every bank | 5 on all nine | `make read-latency` |
| Carried rate | three 622.08 Mb/s streams, no slip | 622.08 Mb/s, 0 slips | bench `test=workload` |
| Idle standard-cell power | 15% of full load | 11.51% (4.78 mW) | `make idle-power` |
| Die | rule's square within the 2,594 um outline | rule 2,586 um, die 2,594 um | `make die-rule`, sign-off `goals` |
| Static IR drop | 3% | 0.53% | sign-off `ir` |
| DRC | no marker | 2 rules: gate poly density 14.99% (min 15%), one Metal1 window (fill fix committed, not run) | sign-off `drc` |
| LVS, equivalence, routing, antennas | clean | pass; routing open on the `tool:` row | sign-off `lvs`, `equiv`, `rtl`, `routing`, `antenna` |
| Testbench | locked bench on RTL and netlists | 12 runs pass; lines 99.77%, branches 99.15%; mutants 28 of 30, 20 of 20 | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Scan | every chain shifts | 24 of 24 chains, 7,988 flops with 240 spares | `make scan-shift` |
| Spares | every unit within 150 um, 90% | 80 clusters, lowest share 94.1% | `make spare-check` |
| Cells | ceiling 62,000 | 37,196 in synthesis, 54,157 placed | sign-off `size` |

## Releases

A release is named by its commit; the repository holds no tag.

| Release | What it is | Commit | Built by | Last rebuilt |
|---|---|---|---|---|
| 1.0 | the chip as frozen | `4f5a8bf` | `make signoff` in a worktree of `b5f2f5f`, pinned threads | run 17 (sign-off fails the moved lock only) |
| 1.1 | functional ECO on release 1.0's routed database: transmit ports realign after any core clock stop, `TX_EVENT` | `b5f2f5f` | the same command (ECO stages) | run 17 (stages; sign-off stopped for memory) |
| 1.2 | metal-only change on release 1.1's: register `REVISION` (0x0002) from 8 spare cells | `b5f2f5f` | the same command (metal stages) | run 17 (sign-off fails the moved lock only) |
| 2.0 | base-layer respin with release 1.2's function | `main` (run 18 at `a2f06fe`) | `make signoff THREADS=4 ROUTE_THREADS=8` | run 18, not passing |

The records of releases 1.0 to 1.2, their patches and the commands that rebuild them are in `doc/releases.rst`.

## Closed and open

Closed:

- Sources folded: `rtl/`, `tb/`, `model/` and `tests/cases/` are release 1.2's, equal to the lock; releases 1.0 to 1.2 build from `b5f2f5f` (`doc/releases.rst`).
- Specification and integration notes of release 2.0: `REVISION` 0x0020 with major and minor release numbers, the identification of four releases.
- RTL freeze at `677ef46`: clock gates on the transmit FIFO entries and the finished B2 registers, `REVISION` ties in pairs; die rule 2,586 um within the outline.
- Power: where release 1.2's 12.15 mW went (10.50 mW the new bench), gates and a tree sized for power; 106.30 mW against the 117.4 mW goal, idle 11.51%.
- Clock tree: buffers sized to loads, the banks' lead produced and checked, unit gates aligned with their neighbours; one Liberty revision (0.1.4) for flow and sign-off.
- Spare cells in the base flow (80 clusters, spare flops on clock leaves and on scan chains), `make spare-check`, `make revision-ties`, `make metal-revision`.
- Flow faults mended: `slack_table` takes each clock's worst path; antenna rounds and rerouting in `flow/route_common.tcl`.
- Design review of release 2.0 (findings N1 to N9 in `doc/design_review.rst`).
- Run 17: `make signoff` of `b5f2f5f` end to end with two sign-offs at a time, databases equal to run 16's (release 1.1's sign-off stopped by hand for memory).
- CI (`bash .ci/run`, empty HOME) passed at `9b06c02`: "ci: 6 passed, 0 failed"; later commits change the flow's clock tree, fill and ECO scripts, sign-off crossings and documents, and CI was not run again.

Open:

- Release 2.0 is not signed off. Run 18 failed crossings (70 unlisted), slack (-0.278 ns) and DRC (gate poly density, one Metal1 window); the fixes are committed and not yet run through the flow and the sign-off.
- `make clock-report` fails on the banks' clock lead (1.00 to 1.11 ns against 0.60 to 1.00 ns at the slow corner on the routed extraction); no fix.
- `make reports`, the timing and power hand-off reports, the pad list and the bonding diagram were not renewed for release 2.0, and there is no layout picture of it.
- The routing check's `top_layer` item counts the 71 ports on TopMetal2 over the bond pads as nets above Metal5 (`tool:` row); `make signal-layers` stands in.
- The locked power goal (117.4 mW) is release 1.0's figure with its own bench and Liberty 0.1.3; on the locked bench and 0.1.4 release 1.0 reads 128.51 mW (review finding N6).
- Known weaknesses kept as specified: two commands during a clock stop, a request in the second synchronizer stage when `clk` stops, the stale column at multiples of eight frames; E2 placed once and no forward `fsync` steps in the bench.
- `flow/metal_rewire.tcl` takes a spare flop as used, since its output drives its scan chain; `make metal-revision` was written and not run on a routed release 2.0 database.
- The bank lead windows of ports A and B are one window (review finding N5).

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
| `make scan-shift`, `make clock-report` | shift simulation through every chain; insertion, skew and bank clock lead of every clock branch and the worst paths between branches |
| `make spare-check`, `make revision-ties` | content, ties, clocks and reach of the spare cells; the `REVISION` tie pairs with the pins they drive |
| `make metal-revision METAL_MINOR=N` | a later metal-only release: `REVISION`'s minor number stepped on the routed database, into `build/metal/` |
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
