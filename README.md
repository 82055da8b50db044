# color_decoder

`color_decoder` is the plane-mask multisample color decoder of one render backend of a desktop GPU.
It takes a tile descriptor from the render-backend front end and the tile's compressed line from the
cache crossbar, and sends the 64 decoded samples of each 4x2-pixel tile to blend, at one tile every two
cycles with four decode lanes. The block is implemented on ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) with
24 SRAM macros, as one flat level.

![placed layout](runs/layout.png)

STATUS_TABLE

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, pipeline, memories, clocks and floorplan
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and resets, as the testbench sees them
- [doc/integration.rst](doc/integration.rst): integration notes for the GPU top level
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/](runs/): the table of runs and a record of each run that decided something
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence programs and which step each runs

## Test command

```
make ci
```

`.ci/run` calls it. It runs the sign-off command's lock, design and bench checks and the mutants, the
flow at full size through detailed placement, the sign-off command's early check on the placed design,
and the floorplan and scan check.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator and KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence programs named in [tools/README.rst](tools/README.rst).
