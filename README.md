# Siaya-CR

Siaya-CR is the parallel carrier recovery slice of a satellite downlink
demodulator on IHP SG13G2. It takes four symbols per 120 MHz cycle (480 Msym/s)
from timing recovery, removes the carrier offset and phase with a
decision-directed second-order loop in the recursive parallel form, and passes
the corrected symbols with a lock flag to the demapper. A coarse estimator
(fourth power, 512-point FFT, accumulation over up to 16 spectra) finds large
Doppler offsets and seeds the loop's frequency. Registers sit on a 60 MHz
AXI4-Lite slave. Release 1.5 holds 40,626 placed standard cells, 795 of them
spare cells for metal-only changes (42 of which carry its change), and six
SRAM macros on a 1.78 × 1.20 mm die.

![Routed block](runs/r28_routed.png)

The routed block of release 1.5 (run r28), drawn from its GDS: the estimator's
six SRAMs (white outlines) in a middle row, a south row and on the east edge,
the TopMetal1 supply straps north to south, and the wiring on Metal2 to Metal5.
The middle row's two gaps either side of its second macro carry the nets
between the tracking band above and the bank channel below. The spare
clusters are drawn in runs/r24_spare_map.png, and the nets that 1.5 routed
again in runs/r28_eco_metal.png.

## Status: release 1.5, not signed off

Release 1.5 is release 1.4 with the sticky status bit `F_ESCAPED`
(`STATUS[10]`) and `ID` version 3, made by a metal-only ECO on the 1.4 routed
database through 42 spare cells (doc/plan.rst, Release 1.5;
runs/r28_release_1_5.rst). Every instance, the base layers, pins and outline
are 1.4's; Metal2 to Metal5 and Via1 to Via4 change. The sources on main stay
those of 1.4, and 1.5 is `eco/release_1_5.patch` on them, built by `make
release-1-5`. Its figures are from commit 0d456f8 (run r28). Sign-off of 1.5
gives `SIGNOFF OPEN siaya_cr-1-5: 29 passed; open: goals`, with the function
group run on the patched RTL and bench: every check passes but the area and
cell goals, which stand in `tb/pending` as at 1.4, so release 1.5 is not
signed off. With the release bars sign-off fails on those two goals alone (`SIGNOFF
FAIL siaya_cr-1-5: 30 passed; failed: goals`). The kit's extra DRC rules
(862) and a trial fill with the density rules found no marker on the 1.5
GDS. `make signoff` from a clean checkout of commit 0d456f8 built 1.4, made 1.5
from it and signed both off in 165 minutes, with both DEFs byte for byte
those of runs r24 and r28, both sign-off verdicts OPEN on the goals alone,
and 60 steps passed (run r29). CI passed
its 13 steps in 13.7 minutes (commit 0d456f8). Release 1.4 is rebuilt
by `make signoff` on main (its figures from commit 28242aa, run r24), release
1.3 from commit f14188b, release 1.2 from commit 8e0fa16, and releases 1.0
and 1.1 from commit 6afaa43 (`RELEASE=1 make signoff` there).

| target | limit | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| symbol rate | ≥ 480 Msym/s | 480.02 | 480.02 | 480.02 | 480.02 | 480.02 Msym/s | r28, testbench `test=workload` |
| spectrum period | ≤ 3,000 cycles | 2,960 | 2,960 | 2,960 | 2,960 | 2,960 cycles | r28 |
| setup, slow corner, extracted, 5% OCV, 250 ps (sign-off) | ≥ 0 | +0.869 ns | +0.981 ns | +0.987 ns | +0.997 ns | +0.996 ns | r28 |
| setup, the project's own extracted timing (kit Liberty) | ≥ 0 | - | +0.658 ns | +0.820 ns | +0.749 ns | +0.705 ns | r28, `make release-1-5-stage-margins` |
| hold, slow and fast, both modes | ≥ 0 | +0.052 ns | +0.101 ns | +0.099 ns | +0.103 ns | +0.087 ns (fast, shift, the new `clk` to `axil_clk` path) | r28 |
| port budgets (3.3, 3.8, 9.2 ns) | as specified | met | met | met | met | met | r28 (sdc, slack) |
| outline | die ≤ 2,137,900 µm² | 2,137,888 | 2,137,888 | 2,137,888 | 2,137,888 | 2,137,888 µm², unchanged | r28 |
| pins and straps of 1.1 | unchanged | - | 328 of 328 | 328 of 328 | 328 of 328 | 328 of 328 shapes | r28, `make release-1-5-lef-pins` |
| base layers, pins and outline of 1.4 | unchanged | - | - | - | - | unchanged; 8 metal and via masks differ | r28, sign-off `frozen`, `make release-1-5-masks` |
| cells added, moved, resized against 1.4 | 0 | - | - | - | - | 0, 0, 0 | r28 |
| skew / insertion delay | ≤ 0.6 / ≤ 2.7 ns | 0.278 / 1.659 ns | 0.235 / 1.667 ns | 0.378 / 1.834 ns | 0.245 / 1.616 ns | 0.243 / 1.617 ns | r28, `make release-1-5-clocks` |
| idle standard-cell power | ≤ 15% of the workload | 7.08% | 3.20% | 3.13% | 3.19% | 3.21% | r28 |
| static IR drop | ≤ 3% per rail | 0.097% | 0.062% | 0.047% | 0.065% | 0.065% | r28 |
| RC correlation, 500 worst paths | mean ≤ 3%, each ≤ 10% | +0.32%, −8.89% | +0.10%, 1 path at +15.4% | +0.03%, worst −5.84% | −0.24%, worst −4.43% | −0.25%, worst −4.43% | r28 |
| nets of the worst paths routed globally 200 µm longer than in detail | none | - | 1 | none (1 net elsewhere) | none (2 nets elsewhere) | none (2 nets elsewhere) | r28 |
| stage margins | none fails after extraction | none of 8,066 | none of 7,208 | none of 7,208 | none of 7,380 | none of 7,380 (1.4's stages) | r28 |
| spare cells within reach (300 µm) of every logic cell | every kind | - | - | - | 14 kinds, worst 277.3 µm | 753 of 795 free; no free INV within reach of the register block | r28, `make release-1-5-spares` |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | r28 |
| mutants, main bench alone (release bar) | 26 of 30, 14 of 20 | 90%, 70% | 90%, 75% | 90%, 75% | 90%, 75% | 90%, 80% | r28 |
| standard-cell area (own goal) | ≤ 528,200 µm² | 586,918 | 531,449 | 534,250 | 547,684 µm² (534,794 without spares) | 547,684 µm², as 1.4 | r28, open |
| placed standard cells (own goal) | ≤ 38,500 | 42,787 | 39,826 | 39,924 | 40,626 (39,831 without spares) | 40,626, as 1.4 | r28, open |
| workload standard-cell power (own goal) | ≤ 38.28 mW | 42.54 | 36.41 | 36.61 | 38.15 mW | 38.155 mW | r28 |
| sign-off `power_mw` (own goal) | ≤ 35.80 mW | 35.80 | 30.93 | 31.07 | 32.22 mW | 32.23 mW | r28 |
| leakage (sign-off, typical) | | - | - | 8.01 µW | 8.21 µW | 8.21 µW | r28 |
| wire length | | 1,906,037 µm | 1,809,205 µm | 1,773,859 µm | 1,800,977 µm | 1,811,824 µm | r28 |
| registers in use | | 3,311 | 2,878 | 2,878 | 2,878 | 2,883 | r28 |

The 1.4 figures are from runs r24 and r26, the earlier ones from the runs
that runs/README.rst lists. Sign-off times against the router platform's copy
of the standard-cell Liberty (revision 0.1.3), and the flow and the project's
own sessions against the kit's (revision 0.1.4), whose larger pin
capacitances make data paths about 5% slower (runs/r21_crossings.rst).

Closed at 1.5:

- `F_ESCAPED` and `ID` version 3 in metal and vias alone: 5 registers and 34
  gates on spares, with 2 delay cells and a fanout buffer, 95 nets rerouted
  (16,036 µm), in 5 s of stage time and 106 s for `make release-1-5`. The cone
  finder rebuilds the two changed read data bits as their old D OR a term of
  routed nets, which took the cone from 70 mapped gates, more than the
  register block's spares hold, to 34 (runs/r28_release_1_5.rst);
- the function of 1.5 signed off on the patched sources: the bench with the
  new `f_escaped` run, both netlists, coverage and mutants;
- the four-state failure of 1.4: the `cr_lock` assertion evaluated flags that
  stay unknown until the first reset, since the reset synchronizer has no
  clear. It now fails only on flags known to be high. The netlist does not
  change (byte for byte), every four-state run of the bench passes, and the
  reset X check passes on the 1.5 netlist;
- the hand-off of a metal-only release: the views from the ECO database, the
  changed masks, the spares used and the capacity left, and what 1.5 changes
  for the chip (doc/integration.rst, Release 1.5);
- the review of the patch and its layout plan (doc/design_review.rst, R69 to
  R80).

Open at 1.5:

- the area goal: 547,684 µm² against 528,200 (3.7% over), and the cell goal:
  40,626 against 38,500 (5.5% over), as at 1.4. The spares take 12,890 µm²
  and 795 cells; without them the block is 534,794 µm² and 39,831 cells,
  whose causes stand (runs/r16_recovery.rst): the buffers that the fanout
  limit of 8 asks for, about 1,000 hold and delay cells, and the drop-in pins
  and macros. A metal-only release cannot change them.
- the register block's clusters hold no free inverter after 1.5, and a change
  of the 1.1 size there would not fit (14 NAND2 and 5 NOR2 free). A cone's
  clock gate is not served by the stage.
- the sign-off draw of mutants holds none in the new logic. Draws with seeds
  2 to 8 hold six there, all caught, and the f_escaped run fails on 15 of 16
  hand-made faults of it (the 16th shows at no port). Those draws leave survivors in logic that 1.5
  does not change, and seed 5 catches 25 of 30 with the main bench alone,
  below the bar of 26; no new test was written for them
  (runs/r28_release_1_5.rst).
- the bench that signs off 1.5 is the patched copy, which no lock holds.
- one or two nets a layout go round the north row at global route, off the
  worst paths, as at 1.3 and 1.4.
- four mutants that no test can catch, of the five known at 1.4
  (tb/README.rst, Known survivors).
- not tried at a chip top, as at 1.0 to 1.4: the TopMetal2 power connection,
  detailed routing to the pins, and LVS, DRC and antenna checks.

## Hand-over

What the block owner hands to chip integration, all from the final routed
database of release 1.5 (`build/release_1_5/pnr/final.odb`, made by `make
release-1-5` from release 1.4's `build/pnr/final.odb`):

| item | where |
| --- | --- |
| routed block | `make release-1-5` writes GDS, LEF, Liberty (slow, typical, fast), both netlists, SPEF (three extraction corners), SDC (func, shift) and the spare list into `build/release_1_5/handoff/` (`make handoff` does the same for 1.4 into `build/handoff/`); doc/integration.rst says how each is made and checked, and what 1.2 to 1.5 change |
| changed masks | `make release-1-5-masks`: the per-layer XOR of the 1.5 GDS against 1.4's, in `build/release_1_5/masks/layers.txt` |
| spare cells | `build/release_1_5/handoff/siaya_cr_spares.txt` (instance, cell, place, cluster, clock, and whether 1.5 uses it), written by `scripts/spare_use.py`, and the capacity left by kind and region in `build/release_1_5/spares/capacity.txt` (`make release-1-5-spares`); the list of release 1.4 is `doc/siaya_cr_spares.txt`; `make spare-reach` and `make spare-map` measure and draw them |
| technology set-up script | `flow/tech_setup.tcl` (`make tech`), run at build time from the installed kit |
| both cell lists | `build/tech/logic_cells.txt` and `build/tech/clock_cells.txt`, also copied into the hand-off folder; `make check-cells` holds every netlist to them |
| RC correlation record | `make rc-correlation` and `make gap-crossings` (`make release-1-5-rc-correlation` for 1.5), figures in runs/r28_release_1_5.rst (release 1.5), runs/r26_clean.rst (1.4), runs/r21_crossings.rst (1.3) and runs/r19_correlation.rst (the fit); the fitted layer values and their basis in `flow/tech_setup.tcl` and doc/plan.rst |
| margin correlation record | `make stage-margins` (`make release-1-5-stage-margins`), figures in runs/r28_release_1_5.rst and runs/r26_clean.rst; the margins' basis in doc/plan.rst |
| ECO scripts | metal-only: `make eco-metal ECO_PATCH=eco/NAME.patch` (`flow/eco.mk`, `scripts/eco_cones.py`, `scripts/eco_spare_map.py`, `flow/eco_metal.tcl`, `signoff/siaya_cr_eco_metal.toml`, the procedure in doc/integration.rst), and release 1.5 by `make release-1-5` with `signoff/siaya_cr_1_5.toml`; with new cells: `make eco` (`flow/eco.tcl`, `scripts/eco_frozen.py`) |
| integration notes | doc/integration.rst: outline, pins, layers, keep-outs, supplies and IR-drop shares, clocks, resets, port budgets, scan, fill, releases 1.1 to 1.5, the metal-only ECO procedure |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets, the recovery of 1.2, the north row's gaps of 1.3, the spare cells and metal-only ECO of 1.4), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst`, `change_1_1.rst`, `siaya_cr_spares.txt` (generated) |
| `eco/` | ECO patches: release 1.5 (`release_1_5.patch`), the trial of the metal-only stage and the patch that it must refuse, with their note |
| `rtl/` | SystemVerilog, one module per file, top `siaya_cr` |
| `tb/` | self-checking testbench (locked, nineteen runs), gate bench (four runs), lockstep wrapper, netlist benches; `tb/pending` lists what stays open |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, the 1.1 pin and arc lists, the release proofs' table, the 1.1 ECO cone, and the cell check's bad input |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up, layout stages with the spare cells, the ECO stages and hand-off views |
| `scripts/` | own checks and records: cell lists, floorplan and scan targets, reset paths, lockstep, release proofs, pin and arc lists, hand-off checks, breakdown, worst paths, pictures, CI steps |
| `signoff/` | the sign-off configurations of 1.4 and 1.5 with the goals of 1.2 to 1.5, the extra-rules, trial-fill and metal-only ECO variants, and the locked limits |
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
                    # command, and the own checks on the final database, for 1.4 and then for
                    # 1.5 from it; RELEASE=1 adds the release bars
make lockstep       # the current RTL beside release 1.1 in every bench run, compared at every edge
make equiv-release  # each RTL file changed since 1.1 proved against its 1.1 version
make release-1-5    # release 1.5: the metal-only ECO of eco/release_1_5.patch and its views
make release-1-5-lockstep           # the 1.5 RTL beside 1.4's, read data bits 8 and 10 left out
make release-1-5-extra-rules release-1-5-trial-fill   # the kit's extra rules and a trial fill on 1.5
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
