# Awka-TOA: TOA refinement engine

`toa_engine` refines the arrival time of each Mode S or Mode A/C reply found by the pulse detector. It upsamples
the sixteen-sample window around every pulse's leading edge by eight and fits one delay and one amplitude to all
pulses of a reply by weighted least squares over four iterations, lowering the weight of pulses that carry a
reflected path. Each reply returns two 64-bit result beats with the time to 1/64 sample, the amplitude, a quality
figure and the multipath flag. The block is one flat sky130hd level at 82 MHz with four fit lanes and seven
512x32 SRAMs, configured over a 10 MHz register ring.

LAYOUT_PICTURE

The specification is in [doc/spec.rst](doc/spec.rst), the ports, fields and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, its testbench and reference model, the constraints and the flow through
detailed placement exist; clock tree, routing and GDS do not yet. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

TARGETS_TABLE

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/toa_engine.toml` counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3 and the sky130A kit with its SRAM macros
(`$PDK_ROOT`).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on the sources, the bench and the mutants, the reference model's tests, the flow through global
placement and scan stitching, `signoff --early` on that database and the placement check. The flow stages run one by
one with `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts-trial` and `make groute-trial`
(see [flow/README.rst](flow/README.rst)). Results go to `build/`, which you can link to a cache folder; a stage
reruns when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages through placement |
| `scripts/` | the placement check and the power-source list |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
