# icb_engine hand-off views

The engine is handed to the chip as one flat hard block of 2,895.84 by
2,079.00 um. This folder holds its abstract and its timing models at the
three corners of the kit, generated from the final layout of the flow
variant `base`. The other views (GDS, netlists, parasitics and mode
constraints) are large or follow from the layout, so they are built into
`build/views/VARIANT/` and never committed.

| file | content | committed |
|---|---|---|
| `icb_engine.lef` | abstract: outline, pins, obstructions | yes |
| `icb_engine_slow_1p08V_125C.lib` | timing model, 1.08 V, 125 C | yes |
| `icb_engine_typ_1p20V_25C.lib` | timing model, 1.20 V, 25 C | yes |
| `icb_engine_fast_1p32V_m40C.lib` | timing model, 1.32 V, -40 C | yes |
| `icb_engine.gds` | copy of the final GDS | no |
| `icb_engine.v`, `icb_engine.pg.v` | final netlist without and with supply pins | no |
| `icb_engine_CORNER.spef` | parasitics of each corner, as sign-off extracts them | no |
| `icb_engine_func.sdc`, `icb_engine_shift.sdc` | constraints of each mode | no |

## Abstract

Every layer that the block uses, Metal1 to TopMetal1, is covered by
obstructions over the whole die except each pin shape and its spacing,
so you can route over the block on TopMetal2 only and still reach every
pin. The signal pins lie on Metal2 and Metal3 at the die edge. `VDD` and
`VSS` are pins on the TopMetal1 straps, where the chip grid joins them
(*Integration notes*, Supply grid).

## Timing models

Each model is written by OpenSTA from the final netlist with the
parasitics of its own corner, in mode func (`scan_en` and `test_mode`
held at 0), with the clock trees propagated. Each corner is written in a
session of its own with only that corner's Liberty loaded, because a
session with several corners gave the fast model the slow clock-to-output
delays. The SRAM views have no -40 C corner, so the fast model uses their
1.32 V, -55 C view, as sign-off does.

The clock ports carry no driving cell in these sessions, because the
model would count the driver into every arc of the clock. The other inputs
keep the sg13g2_buf_4 driver of the project's constraints. The arcs from
a clock port include the block's clock tree, and each model gives that
tree's insertion delay as `min_clock_tree_path` and `max_clock_tree_path`
arcs. The test pins have no arcs, since they are constant in mode func.

## Mode constraints

`icb_engine_func.sdc` and `icb_engine_shift.sdc` are plain SDC, written
by OpenSTA after it has evaluated the project's constraints in each mode.
They hold the clocks, uncertainties, 5% early and late derates, case
analysis on `scan_en` and `test_mode`, the port budgets as numbers, and
the bounds on the clock-domain crossings (`set_max_delay
-ignore_clock_latency` with `set_false_path -hold`). They name no Tcl
procedure, variable or file. The port budgets count from the clock
arrival at one register of each clock (`-reference_pin`), the register
nearest the mean arrival at all three corners, so you must read them
with the final netlist and its parasitics. Times are in ns and
capacitances in pF.

## Regenerating the views

Build the views of the final layout, then copy the committed ones:

```
make views
make views-commit
```

`make views` takes about 11 minutes with 4 threads (`ICB_VIEW_THREADS`).
Most of it is the sign-off command's extraction and annotation check. Use
`ICB_VARIANT` to build the views of another variant. Commit the copies
only from variant `base`, whose views sign-off compares them with.

Every view is read back in a fresh session before `make views` ends. The
abstract is read with the technology LEF, and its obstruction and supply
pin layers are checked, as is that no pin shape overlaps an obstruction
on its layer. An abstract closed over the whole die on each layer, as
`write_abstract_lef -bloat_occupied_layers` writes it, fails that check
with 595 pin shapes covered. Each model is read with `read_liberty` and its
corner's SPEF is read on the final netlist, where every net with a load
must be annotated. Each SDC is read on the final netlist, followed by
`check_setup`. A read-back stops on any error and on any warning except
the one below.

| warning | reason |
|---|---|
| 1 input port missing set_input_delay (`core_rst_n`) | the reset is asynchronous and is bounded by `set_max_delay` alone |

Sign-off's rebuilt check compares each committed file with the one just
built. The LEF must be equal apart from white space, and Liberty figures
may differ by 1% or 0.5 ps. No view holds a date or an absolute path.
