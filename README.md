# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three byte-wide STS-12 streams (east line, west line, add bus) cross into a 133 MHz core, are checked for B2 and K-bytes
and written into nine two-port 256x32 SRAM banks. A crossbar reads all nine banks at one address and builds the 36
STS-1 slots of the east line, west line and drop bus outputs, one column per core cycle, under a map page and squelch
mask that the BLSR APS engine commits at a frame boundary. The chip is one flat block of about 54,000 routed cells with
an 87-pad ring on a 2,594 um square die, and ships in a 100-pin TQFP.

![Routed chip](runs/lena_adm_route.png)

The chip is **not signed off**. The whole sign-off has been run on the routed and filled GDS with seal ring of run 8.
Every timing, electrical, clock, power, IR drop, equivalence, gate-level, LVS and routing item passes, apart from one
item of the routing check that counts the ports over the bond pads as nets above Metal5 (a limitation of the check,
listed below). Its DRC found 24 fill markers on the fill's tile lines and nothing else. The fill now keeps clear of
the tile lines. On the GDS streamed with that fix (run 9) the project's own fill check finds no marker, and so do
the main rules, the density rules and five of the six extra rule sets of the sign-off's DRC; the last extra rule set
(which found nothing on runs 6 to 8) had not finished at this commit.

## Targets and results

Figures are from the RTL of commit `6ddb42c` and the flow of commit `f8ef960` (run 8, `runs/008_eco_clock_slew.rst`),
unless the row names another run. Run 9 is run 8's database streamed again with the fill of commit `eb17d5b`. Runs
are listed in `runs/README.rst`.

| Target | Limit | Result | From |
|---|---|---|---|
| Carried rate, each transmit port | 622.0 Mb/s, no slip | 622.08 Mb/s, 0 slips | bench `test=workload` |
| Testbench | every run passes | 12 of 12 runs; mutants 27 of 30 and 19 of 20 caught; lines 99.75%, branches 97.69% | `signoff` function group, commit `c135d1e` |
| Setup, every mode and corner | 0 ns | +0.366 ns (`func`, slow corner) | run 8 |
| Hold, every mode and corner | 0 ns | +0.054 ns (fast corner, an SRAM data input) | run 8 |
| Output ports, slow corner | as constrained | `spi_miso` +0.397 ns, transmit pins +1.226 ns | run 8 |
| Slew, capacitance, fan-out | the kit's limits | none over (board-facing pad pins aside) | run 8 |
| Clock-pin slew, typical | 150 ps | 106.2 ps at most | run 8 |
| Core insertion delay | 3.5 ns | 2.717 ns slow, 1.313 ns fast | run 8, `make clock-report` |
| Read latency to the transmit FIFO | 5 `clk` cycles, every bank | 5 for all nine banks | `make read-latency` |
| No control output unknown after reset | none | none | `make reset-x` |
| Static IR drop per rail | 3% (36 mV) | 0.50% on VDD (5.95 mV), 0.48% on VSS (5.72 mV), workload power at the typical corner | run 8 |
| Idle standard-cell power | 15% of full load | 9.52% (typical corner, extracted) | run 8, `make idle-power` |
| Die | smallest square for the pad ring and 48% core | 2,594 um, core-limited (pad-limited side 2,575 um) | floorplan stage, `make die-rule` |
| Cell count | about 31,000 planned | 40,541 logic cells with `N_PAGES` = 4, planned size corrected | run 8 |
| Routing | no violation, no overflow, no short | 0 overflow, 0 router violations, 0 antenna nets, no short | run 8 |
| LVS | every pin matched | every instance pin matched, no open or short | run 8 |
| DRC | no marker | run 8: main rules clean, 24 fill markers on the fill's tile lines (missed); run 9: no marker in every rule set that finished (one extra set still running) | run 8 |
| Signal layers | Metal1 to Metal5 | no signal shape above Metal5 | run 8, `make signal-layers` |
| Scan | at most 24 chains, one domain each | 24 chains, all 24 shift on the routed netlist | run 8, `make scan-shift` |

## RTL freeze

The RTL is frozen at commit `6ddb42c`. The die follows from its netlist by the rule (the smallest square that holds
both the pad ring at minimum pitch with its fillers and the core at 48% starting utilization): 42,845 standard cells
with scan flops (800,404 um2) and the nine banks (866,400 um2) give a core side of 1,863.5 um.

| Figure | Value |
|---|---|
| Die side | 2,594.0 um (core-limited; the pad-limited side is 2,575.0 um) |
| Core | 1,863.84 x 1,863.54 um, at (364.80, 362.88) |
| Die area | 6,728,836 um2 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), constraints (`doc/constraints.rst`), floorplan
  (`doc/floorplan.rst`), pad list and bonding (`doc/pads.rst`), verification (`doc/verification.rst`), integration
  notes and the design review table.
- Full RTL, frozen, with reference model (`model/`) and self-checking testbench (`tb/`) of twelve runs, passing the
  sign-off's design, bench, coverage and mutant checks. The four surviving mutants and their reasons are in the
  verification document.
- Flow from synthesis to GDS with seal ring and fill (`make gds`): scan stitching, clock trees, routing with a repair
  round, ECO rounds on the routed database and streaming, and hand-off views (`make views`). CI runs the function
  checks with coverage and the flow through scan stitching.
- The whole sign-off run three times (runs 6, 7 and 8); run 8 passes every group but DRC (fill on the tile lines,
  fixed since) and the routing check's `top_layer` item.
- The project's own checks for reset, read latency, the die rule, scan shift, insertion delay, idle power and signal
  layers, and fill width and spacing over the whole die, each failing on its own bad case, all passing on run 8
  (fill on run 9).

Open:

- The routing check's `top_layer` item, which counts the 71 ports over the bond pads as nets above Metal5. This is a
  limitation of the check (pending row starting with `tool:`), and `make signal-layers` stands in for it.
- The sign-off's DRC on the GDS with the tile-line fill fix (run 9) has no verdict yet: every rule set that finished
  found nothing, and one extra rule set was still running at this commit.
- The items in `signoff/pending`, among them a locked limit (cells = 62000) that differs from the specification's
  planned size.
- Run 8's sign-off still read the pending rows of run 6, so it also reports those rows as having nothing under them.
  They are removed, and no whole run has been made since.
- `make signoff` has not been run end to end from a clean checkout in one go. Its stages ran separately in the runs
  above, each from the database of the stage before.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for the layout picture), the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every result and which the
project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through global placement and scan stitching, the floorplan and scan check and its self-test, and `signoff --early` on the stitched database |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and detailed placement in `build/flow/` |
| `make gds` | clock tree, global and detailed routing, the repair round and ECO rounds, and the GDS with seal ring and fill |
| `make views` | hand-off views: GDS, LEF, netlist, SDC, and Liberty and SPEF for each corner |
| `make signoff` | every stage to GDS, then `signoff run` on the chip and the project's own checks |
| `make checks` | the project's own checks: reset, read latency, die rule, idle power, signal layers, fill rules |
| `make scan-shift`, `make clock-report` | shift simulation through every chain, insertion delay and skew at every sink |
| `make ring-drc` | the pad ring alone through the kit's DRC deck |
| `make pad-list` | regenerates `doc/pads.rst` |

`build/` holds every generated file and is not part of the repository. Each stage restarts when the content of its
inputs changes.
