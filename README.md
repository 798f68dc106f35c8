# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three byte-wide STS-12 streams (east line, west line, add bus) cross into a 133 MHz core, are checked for B2 and K-bytes
and written into nine two-port 256x32 SRAM banks. A crossbar reads all nine banks at one address and builds the 36
STS-1 slots of the east line, west line and drop bus outputs, one column per core cycle, under a map page and squelch
mask that the BLSR APS engine commits at a frame boundary. The chip is one flat block of about 54,000 routed cells with
an 87-pad ring on a 2,594 um square die, and ships in a 100-pin TQFP.

![Routed chip](runs/lena_adm_route.png)

The chip is **not signed off**. The whole sign-off has been run once on a routed and filled GDS with seal ring (run 6).
It failed on DRC, LVS, the routing trace and a few hold, slew and fan-out items, all listed below with their fixes. A
second complete run with those fixes is the next step.

## Targets and results

Figures are from the RTL of commit `6ddb42c` and the flow of commit `4872d94` (run 6), unless the row names another run.
Runs are listed in `runs/README.rst`. "Estimate" marks a figure on placement parasitics or without a clock tree.

| Target | Limit | Result | From |
|---|---|---|---|
| Carried rate, each transmit port | 622.0 Mb/s, no slip | 622.08 Mb/s, 0 slips | bench `test=workload` |
| Testbench | every run passes | 12 of 12 runs; mutants 27 of 30 and 19 of 20 caught; lines 99.75%, branches 97.69% | `signoff` function group, commit `c135d1e` |
| Setup, every mode and corner | 0 ns | +0.359 ns (`func`, slow, at `spi_miso`) | run 6 |
| Hold, every mode and corner | 0 ns | -0.034 ns (`shift`, slow, 2 chain heads) and -0.020 ns (`func`, slow, 1 SRAM input), missed | run 6 |
| Output ports, slow corner | as constrained | `spi_miso` +0.359 ns | run 6 |
| Slew, capacitance, fan-out | the kit's limits | 2 SRAM address pins 0.610 ns (limit 0.595), 1 fan-out of 15, missed | run 6 |
| Core insertion delay | 3.5 ns | 2.712 ns slow, 1.304 ns fast | run 6, `make clock-report` |
| Clock-pin slew, typical | 150 ps | 146.3 ps | run 6 |
| Read latency to the transmit FIFO | 5 `clk` cycles, every bank | 5 for all nine banks | `make read-latency` |
| No control output unknown after reset | none | none | `make reset-x` |
| Static IR drop per rail | 3% (36 mV) | 0.47% on each rail (5.68 mV), 117.4 mW workload at the typical corner | run 6 |
| Idle standard-cell power | 15% of full load | 9.55% (65.1 mW full load, typical, extracted) | run 6, `make idle-power` |
| Die | smallest square for the pad ring and 48% core | 2,594 um, core-limited (pad-limited side 2,575 um) | floorplan stage, `make die-rule` |
| Cell count | about 31,000 planned | 40,541 logic cells with `N_PAGES` = 4, planned size corrected | run 6 |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna nets; 1 supply short (missed) | run 6 |
| DRC and LVS | no marker, every pin matched | 27,595 DRC markers and 2 LVS faults (missed), causes fixed | run 6 |
| Signal layers | Metal1 to Metal5 | no signal shape above Metal5 | run 6, `make signal-layers` |
| Scan | at most 24 chains, one domain each | 24 chains, all 24 shift on the routed netlist | run 6, `make scan-shift` |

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
  round, ECO rounds on the routed database and streaming. CI runs the function checks with coverage and the flow
  through scan stitching.
- The whole sign-off run once (run 6), with equivalence, gate-level simulation, crossings, power, IR drop, antenna,
  setup and the clock checks passing.
- The project's own checks for reset, read latency, the die rule, scan shift, insertion delay, idle power and signal
  layers, each failing on its own bad case.

Open:

- Run 6's misses (hold, slew, fan-out, the supply short, DRC and LVS). Their fixes are committed (power grid, clock
  tree, fill and ECO stages) and a complete run with them has not finished.
- The routing check's `top_layer` item, which counts the ports over the bond pads as nets above Metal5. This is a
  limitation of the check, and `make signal-layers` stands in for it.
- Hand-off views from the final database (`make views`, tried on run 6 for the netlist, LEF, SDC and slow-corner views).
- The items in `signoff/pending`, among them a locked limit (cells = 62000) that differs from the specification's
  planned size.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which judges every result and which the
project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through global placement and scan stitching, the floorplan and scan check and its self-test, and `signoff --early` on the stitched database |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and detailed placement in `build/flow/` |
| `make gds` | clock tree, global and detailed routing, the repair round and ECO rounds, and the GDS with seal ring and fill |
| `make views` | hand-off views: GDS, LEF, netlist, SDC, and Liberty and SPEF for each corner |
| `make signoff` | every stage to GDS, then `signoff run` on the chip and the project's own checks |
| `make checks` | the project's own checks: reset, read latency, die rule, idle power, signal layers |
| `make scan-shift`, `make clock-report` | shift simulation through every chain, insertion delay and skew at every sink |
| `make ring-drc` | the pad ring alone through the kit's DRC deck |
| `make pad-list` | regenerates `doc/pads.rst` |

`build/` holds every generated file and is not part of the repository. Each stage restarts when the content of its
inputs changes.
