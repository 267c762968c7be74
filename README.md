# Awka-TOA: TOA refinement engine

`toa_engine` refines the arrival time of each Mode S or Mode A/C reply found by the pulse detector. It upsamples
the sixteen-sample window around every pulse's leading edge by eight and fits one delay and one amplitude to all
pulses of a reply by weighted least squares over four iterations, lowering the weight of pulses that carry a
reflected path. Each reply returns two 64-bit result beats with the time to 1/64 sample, the amplitude, a quality
figure and the multipath flag. The block is one flat sky130hd level at 82 MHz with four fit lanes and seven
512x32 SRAMs, configured over a 10 MHz register ring.

![Placed layout: seven SRAMs in two columns and the west third, cells around them](runs/placed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, fields and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, its testbench and reference model, the constraints and the flow through
detailed placement exist, with a trial clock tree and a trial global route; the designed clock trunk, routing and
GDS do not yet exist, and RTL freeze is not declared. Every open item of the sign-off stands in
[signoff/pending](signoff/pending) with its figure. The table gives the figures of this revision; figures on the
SRAM rest on its typical-only timing view and are estimates.

| target (specification) | measured | status | commit, run |
|---|---|---|---|
| throughput, at most 400 cycles a reply | 397 (`bench_cycles_per_reply`) | met | 0bb2b55, `signoff --only lock,design,bench` |
| testbench, twelve runs from the specification | 12 of 12 pass, 16 of 16 items | met | same |
| mutants, 85% of 30 and 70% of 20 | 28 of 30, 19 of 20 | met | c861473, `signoff --only mutants` |
| size, at most 114,000 logic cells (plan about 38,000) | 162,870 | missed | fa3471c, `signoff --only size`; runs/cell_count.rst |
| starting utilization 46% | 45.8% (46.6% with taps) | met | fa3471c, floorplan and placement check |
| floorplan, pins, chains, R11 and R12 placement rules | all pass | met | fa3471c, `scripts/check_placement.tcl` |
| constraints (`signoff --early`) | lock, sdc, constrained, exceptions, taps pass | met | fa3471c, runs/port_registers.rst |
| setup at ss, 12.195 ns, 0.37 ns, 5% OCV (placed, ideal clock) | WNS -1.59 ns, TNS -17.6 ns | missed | fa3471c, runs/port_registers.rst |
| maximum transition 1.5 ns (placed) | 14 pins up to 1.60 ns | missed | fa3471c, detailed placement |
| clock insertion at most 3.5 ns, skew at most 0.7 ns | 8.33 ns, 1.67 ns (stock trial tree) | missed | fa3471c, runs/trial_cts.rst |
| global route without overflow | trial not finished | open | runs/congestion.rst |
| hold at ss and ff, hold buffers under 8% | not run | open | |
| static IR drop within 3% per rail | not run | open | |
| DRC, LVS, routing, antennas, power | not run (no routed database) | open | |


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
