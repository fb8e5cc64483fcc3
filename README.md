# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. Release 1.4 holds 40,626 placed standard cells, 795 of them
spare cells for metal-only changes, and six SRAM macros on a 1.78 × 1.20 mm
die.

![Routed block](runs/r24_routed.png)

The routed block of release 1.4 (run r24), drawn from its GDS: the estimator's
six SRAMs (white outlines) in a middle row, a south row and on the east edge,
the TopMetal1 supply straps north to south, and the wiring on Metal2 to Metal5.
The middle row's two gaps either side of its second macro carry the nets
between the tracking band above and the bank channel below. The spare
clusters are drawn in runs/r24_spare_map.png.

## Status: release 1.4, not signed off

Release 1.4 is the layout of the 1.3 netlist with 795 spare cells in 37
clusters, placed in the floorplan stage, and a scripted metal-only ECO stage
(doc/plan.rst, Release 1.4). It drops into the chip in place of 1.1 to 1.3:
the same outline, pins, TopMetal1 straps, register map, `ID` and port
behaviour. Its figures are from the layout of commit 28242aa (run r24); later
commits change no RTL or layout script. Sign-off gives `SIGNOFF OPEN siaya_cr:
29 passed; open: goals`: every check of the sign-off command passes but two of
the project's own goals, area and cell count, which stand in `tb/pending` with
their figures with and without the spares, so release 1.4 is not signed off.
With the release bars sign-off fails on those two goals alone. `make signoff`
from a clean checkout rebuilt the same DEF byte for byte (run r26), and found
a fault in the project's own hand-off pin check, now mended; the rebuild of
that commit passed all 29 steps (run r27). CI passed its 12 steps in 15 to 19
minutes. A trial patch, a second sticky status bit, was made in metal and vias
alone through 49 spares and signed off with its own configuration (run r25),
and a patch needing more flops than lie within reach was refused. Release 1.3
stays buildable from commit f14188b, release 1.2 from commit 8e0fa16, and
releases 1.0 and 1.1 from commit 6afaa43 (`RELEASE=1 make signoff` there).

| target | limit | 1.1 | 1.2 | 1.3 | 1.4 | run |
| --- | --- | --- | --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 | 480.02 | 480.02 | 480.02 Msym/s | r24, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 | 2,960 | 2,960 | 2,960 cycles | r24 |
| setup, slow corner, extracted, 5% OCV, 250 ps (sign-off) | ≥ 0 | +0.869 ns | +0.981 ns | +0.987 ns | +0.997 ns | r24 |
| setup, the project's own extracted timing (kit Liberty) | ≥ 0 | - | +0.658 ns | +0.820 ns | +0.749 ns | r26, `make stage-margins` |
| hold, slow and fast, both modes | ≥ 0 | +0.052 ns | +0.101 ns | +0.099 ns | +0.103 ns (fast, shift) | r24 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | met | met | met | r24 (sdc, slack) |
| outline | die ≤ 2,137,900 µm² | 2,137,888 | 2,137,888 | 2,137,888 | 2,137,888 µm², unchanged | r24 |
| pins and straps of 1.1 | unchanged | - | 328 of 328 | 328 of 328 | 328 of 328 shapes as listed | r26, `make lef-pins` |
| skew / insertion delay | ≤ 0.6 / ≤ 2.7 ns | 0.278 / 1.659 ns | 0.235 / 1.667 ns | 0.378 / 1.834 ns | 0.245 / 1.616 ns | r26, `make clock-report` |
| idle standard-cell power | ≤ 15% of the workload | 7.08% | 3.20% | 3.13% | 3.19% | r26 |
| static IR drop | ≤ 3% per rail | 0.097% | 0.062% | 0.047% | 0.065% | r24 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | +0.32%, −8.89% | +0.10%, 1 path at +15.4% | +0.03%, worst −5.84% | −0.24%, worst −4.43% | r26 |
| nets of the worst paths routed globally 200 µm longer than in detail | none | - | 1 | none (1 net elsewhere) | none (2 nets elsewhere) | r26, `make gap-crossings` |
| stage margins | none fails after extraction | none of 8,066 | none of 7,208 | none of 7,208 | none of 7,380 | r26 |
| spare cells within reach (300 µm) of every logic cell | every kind | - | - | - | 14 kinds, worst 277.3 µm | r24, `make spare-reach` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | r24 |
| standard-cell area (own goal) | ≤ 528,200 µm² | 586,918 | 531,449 | 534,250 | 547,684 µm² (534,794 without spares) | r24, open |
| placed standard cells (own goal) | ≤ 38,500 | 42,787 | 39,826 | 39,924 | 40,626 (39,831 without spares) | r24, open |
| workload standard-cell power (own goal) | ≤ 38.28 mW | 42.54 | 36.41 | 36.61 | 38.15 mW | r26 |
| sign-off `power_mw` (own goal) | ≤ 35.80 mW | 35.80 | 30.93 | 31.07 | 32.22 mW | r24 |
| leakage (sign-off, typical) | | - | - | 8.01 µW | 8.21 µW | r24 |
| wire length | | 1,906,037 µm | 1,809,205 µm | 1,773,859 µm | 1,800,977 µm | r24 |
| registers (spare flops apart) | | 3,311 | 2,878 | 2,878 | 2,878 | r24 |

Sign-off times against the router platform's copy of the standard-cell
Liberty (revision 0.1.3), and the flow and the project's own sessions against
the kit's (revision 0.1.4), whose larger pin capacitances make data paths
about 5% slower (runs/r21_crossings.rst). The own sessions now read the
parasitics before the SDC, as sign-off does; with the same Liberty they give
sign-off's figures (run r24 record).

Closed at 1.4:

- spare cells: 37 clusters of 21 cells (2 scan flops, 4 NAND2, 2 NOR2, XNOR2,
  A21OI, O21AI, INV, MUX2, two buffers, a delay cell, a clock gate and 4 tie
  cells), with 2 `axil_clk` flops more in the register block, fixed in the
  floorplan stage on a grid that puts every kind within 300 µm of every
  logic cell (`make spare-reach`, worst 277.3 µm). The spare flops are in the
  scan chains and on the root gates' branches, so they draw no idle clock
  power (runs/r24_spares.rst);
- the metal-only ECO stage, `make eco-metal`, shown on a trial patch of 23
  gates and 5 registers, made with 49 spares and 113 rerouted nets and signed
  off with base layers, pins and outline frozen, and on a refused patch
  (runs/r25_eco_metal.rst);
- the project's own timing sessions read the parasitics before the SDC; the
  0.03 ns of output hold listed at 1.3 was not reproduced (2.5 ps at most on
  the 1.3 layout), and what remains between own and sign-off figures is the
  Liberty revision;
- the review of the spare cells and the ECO stage (doc/design_review.rst,
  R52 to R68).

Open at 1.4:

- the area goal: 547,684 µm² against 528,200 (3.7% over), and the cell goal:
  40,626 against 38,500 (5.5% over). The spares take 12,890 µm² and 795
  cells; without them the block is 534,794 µm² and 39,831 cells, as in 1.3,
  whose causes stand (runs/r16_recovery.rst): the buffers that the fanout
  limit of 8 asks for, about 1,000 hold and delay cells, and the drop-in pins
  and macros.
- a change of the 1.1 size in the register block uses nearly every NAND2
  spare within reach there (28 for 27), and a cone's clock gate is not served
  by the stage.
- one or two nets a layout go round the north row at global route, off the
  worst paths (two in r24, as `make gap-crossings` reports), as at 1.3.
- five mutants that no test can catch, the same as at 1.1 (tb/README.rst,
  Known survivors).
- in the simulator's four-state runs, the bench's assertion that a lock
  window never ends with a pass fires once at the first `clk` edge, on the
  unpatched sources too (seen in the trial patch's runs, not investigated);
  sign-off runs the bench in two-state simulation and passes.
- not tried at a chip top, as at 1.0 to 1.3: the TopMetal2 power connection,
  detailed routing to the pins, and LVS, DRC and antenna checks.

## Hand-over

What the block owner hands to chip integration, all from the final routed
database of release 1.4 (`build/pnr/final.odb`):

| item | where |
| --- | --- |
| routed block | `make handoff` writes GDS, LEF, Liberty (slow, typical, fast), both netlists, SPEF (three extraction corners), SDC (func, shift) and the spare list into `build/handoff/`; doc/integration.rst says how each is made and checked, and what 1.2 to 1.4 change |
| spare cells | `build/handoff/siaya_cr_spares.txt` (instance, cell, place, cluster, clock), written by `scripts/spare_list.py`; the list of release 1.4 is `doc/siaya_cr_spares.txt`; `make spare-reach` and `make spare-map` measure and draw them |
| technology set-up script | `flow/tech_setup.tcl` (`make tech`), run at build time from the installed kit |
| both cell lists | `build/tech/logic_cells.txt` and `build/tech/clock_cells.txt`, also copied into the hand-off folder; `make check-cells` holds every netlist to them |
| RC correlation record | `make rc-correlation` and `make gap-crossings`, figures in runs/r26_clean.rst (release 1.4), runs/r21_crossings.rst (1.3) and runs/r19_correlation.rst (the fit); the fitted layer values and their basis in `flow/tech_setup.tcl` and doc/plan.rst |
| margin correlation record | `make stage-margins`, figures in runs/r26_clean.rst; the margins' basis in doc/plan.rst |
| ECO scripts | metal-only: `make eco-metal ECO_PATCH=eco/NAME.patch` (`flow/eco.mk`, `scripts/eco_cones.py`, `scripts/eco_spare_map.py`, `flow/eco_metal.tcl`, `signoff/siaya_cr_eco_metal.toml`, the procedure in doc/integration.rst); with new cells: `make eco` (`flow/eco.tcl`, `scripts/eco_frozen.py`) |
| integration notes | doc/integration.rst: outline, pins, layers, keep-outs, supplies and IR-drop shares, clocks, resets, port budgets, scan, fill, releases 1.1 to 1.4, the metal-only ECO procedure |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets, the recovery of 1.2, the north row's gaps of 1.3, the spare cells and metal-only ECO of 1.4), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst`, `change_1_1.rst`, `siaya_cr_spares.txt` (generated) |
| `eco/` | ECO patches: the trial of the metal-only stage and the patch that it must refuse, with their note |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench (locked, nineteen runs), gate bench (four runs), lockstep wrapper, netlist benches; `tb/pending` lists what stays open |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, the 1.1 pin and arc lists, the release proofs' table, the 1.1 ECO cone, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, layout stages with the spare cells, the ECO stages and hand-off views |
| `scripts/` | own checks and records: cell lists, floorplan and scan targets, reset paths, lockstep, release proofs, pin and arc lists, hand-off checks, breakdown, worst paths, pictures, CI steps |
| `signoff/` | the sign-off configuration with the goals of 1.2 to 1.4, the extra-rules, trial-fill and metal-only ECO variants, and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` is created on demand.

```
make ci             # the test command: model tests, proofs of the changed modules against 1.1,
                    # function sign-off checks with mutants and coverage, synthesis, placement,
                    # floorplan and reset path checks, equivalence and early sign-off
make signoff        # every result from the checkout to GDS and hand-off views, the sign-off
                    # command, and the own checks on the final database; RELEASE=1 adds the
                    # release bars
make lockstep       # the current RTL beside release 1.1 in every bench run, compared at every edge
make equiv-release  # each RTL file changed since 1.1 proved against its 1.1 version
make eco-metal ECO_PATCH=eco/NAME.patch   # a metal-only ECO on the routed database, with spares
make eco-metal-image                # the rerouted nets and the spares used
make eco ECO_PATCH=eco/NAME.patch   # a functional ECO on the routed database, with new cells
make spare-reach spare-map          # every logic cell's distance to each spare kind, and their picture
make trial-fill     # fill a copy of the final GDS and run the kit's density rules on it
make test           # model tests, the testbench runs and the gate bench
make vectors        # regenerate tests/cases/ from the model
make synth floorplan place cts route finish gds handoff
make handoff-check  # read every hand-off view as the chip would
make worst-paths    # ten worst setup and hold paths of the last sign-off run
make rc-correlation gap-crossings   # global-route estimate against extraction, nets across the macro rows
```
