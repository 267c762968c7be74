# Awka-TOA: TOA refinement engine

`toa_engine` refines the arrival time of each Mode S or Mode A/C reply found by the pulse detector. It upsamples
the sixteen-sample window around every pulse's leading edge by eight and fits one delay and one amplitude to all
pulses of a reply by weighted least squares over four iterations, lowering the weight of pulses that carry a
reflected path. Each reply returns two 64-bit result beats with the time to 1/64 sample, the amplitude, a quality
figure and the multipath flag. The block is one flat sky130hd level at 82 MHz with four fit lanes and seven
512x32 SRAMs, configured over a 10 MHz register ring.

The specification is in [doc/spec.rst](doc/spec.rst), the ports, fields and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0** is declared at commit c2c3bbc, from run rel3 ([runs/rel3.rst](runs/rel3.rst)). Its RTL has the two
interface bugs that commit f80b014 mends (a reply fitted from an earlier reply's window beats after a core reset or
a malformed descriptor, and two ring packets sent back to back).

**The current RTL (f80b014): the base is signed off; the ECO revision is not, and the clock insertion misses its
target.** Run rel7 ([runs/rel7.rst](runs/rel7.rst)) lays out f80b014 from the clock tree on. Its base, with the
scripts of commit 7de3a2f, gives SIGNOFF PASS (28 checks). The project's clock check on sign-off's extraction reads
skew 0.628 ns, within 0.7 ns, and insertion 3.577 ns against 3.5 ns; the routed clock arrives where the tree puts it
on placement parasitics, so the miss is the depth of the tree (open items). The ECO revision of that base fails
sign-off on setup alone, at lane 3's path to `sum_y_s_square[47]`, which has +0.003 ns on the base: -0.006 ns with
the scripts of 7de3a2f and -0.056 ns with those of 4073ba1. Both times a repair changed a pin on one of the path's
long routed nets, whose new route came out slower than the repair's estimate (open items). Run rel8
([runs/rel8.rst](runs/rel8.rst)), a clean rebuild of that base at 6baaae2, repeated rel7's figures up to the
post-route stage's repair step and did not finish, so the figures below are those of rel7's layouts, the last
finished ones (base at 7de3a2f, ECO at 4073ba1).

| target (specification) | base (rel7, 7de3a2f) | ECO (rel7, 4073ba1) | status | run |
|---|---|---|---|---|
| throughput, at most 400 cycles a reply | 397 (`bench_cycles_per_reply`) | same RTL | met | rel7 sign-off |
| testbench, twelve runs from the specification | 16 of 16 items | same RTL | met | same |
| coverage, 90% of lines and of branches | 100% and 99.9% (1 of 693 branch points left, with its reason) | same RTL | met | same |
| mutants, 85% of 30 and 70% of 20 | 96.7% and 95.0%, two survivors explained below | same RTL | met | same |
| gate-level runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | met | rel7 sign-offs |
| equivalence, synthesized against final netlist | 6 of 6 | 6 of 6, and ECO against base | met | same |
| equivalence, RTL against final netlist | passes | passes | met | same |
| four-state run, no unknown control output after reset | passes on the RTL through a Yosys `read_slang` conversion (13,896 samples, 0 failures) | same RTL | met | rel7, `scripts/xprop.py` |
| scan shift through every chain of the final netlist | passes (nine chains, 3,612 shift cycles) | not run | met | rel7, `scripts/scan_shift.py` |
| size, at most 525,000 logic cells (plan about 175,000) | 173,515 (buffers and ties aside) | 173,515 | met | rel7 sign-offs |
| starting utilization 46% | 46.9%, placement check passes | placement passes | met | rel7, `scripts/check_placement.tcl` |
| constraints (`sdc`, `constrained`, `exceptions`) | pass | pass | met | rel7 sign-offs |
| setup at ss, 12.195 ns, 0.37 ns, 5% OCV (extracted) | +0.003 ns | -0.056 ns, one endpoint (7de3a2f: -0.006 ns) | base met, ECO missed | same |
| hold at every corner (extracted; ECO with 60 ps uncertainty) | met in both modes at every corner (+0.039 ns at ff) | met in both modes at every corner (+0.020 ns at ff) | met | same |
| maximum transition 1.5 ns (ECO 1.0 ns) and capacitance, extracted | met at every corner in both modes | met at every corner in both modes | met | same |
| clock insertion at most 3.5 ns, skew at most 0.7 ns (extracted, ss) | 3.577 ns (mean 3.303), skew 0.628 ns | the tree is frozen: 3.577 ns, skew 0.628 ns | skew met, insertion missed | rel7, `scripts/check_clock.tcl` |
| clock slew at tt at most 150 ps, port-register skew | pass (120.9 ps; 0.309 ns at ss) | pass (120.7 ps; 0.304 ns at ss) | met | rel7 sign-offs |
| hold buffers under 8% of cell area | 0.06% in `final.odb` (118 buffers, 1,181 um2) | no ECO hold buffer | met | rel7, `scripts/check_hold_area.tcl` and `scripts/check_eco.tcl` |
| ECO: at most 4% of instances touched, moves of at most 10 um | | 304 of 210,931 (0.14%), largest move 7.78 um; sign-off's frozen table passes | met | rel7, `scripts/check_eco.tcl` |
| global route without overflow | 0 after the first route; the repair rounds' overflows (8, then 10) cleared by the detailed router | | met | rel7 |
| routing (no marker, open or short), LVS | pass | pass | met | rel7 sign-offs |
| antennas | pass | pass | met | same |
| DRC | pass (density not checked) | pass (density not checked) | met | same |
| power and static IR drop within 3% per rail | power passes (181.07 mW); drop 0.58% (9.35 mV) | power passes (181.2 mW); drop 0.58% (9.36 mV) | met | same |

Figures: `signoff run -j 7 --record signoff/toa_engine.toml` and `make checks` within `make signoff` on rel7's base,
in a clone at 7de3a2f whose last post-route settle round was run by hand at that commit (runs/rel7.rst); then, in
the same clone at 4073ba1, `make eco-gds`, `signoff run -j 12 --record signoff/toa_engine_eco.toml` and `make
checks-eco` on that base's ECO. Hand-off views of the base pass their checks (doc/integration.rst); the ECO's were
not built, since it is not signed off. `signoff run --release` has not passed on f80b014, so no release is declared
on it. Every open item stands in [signoff/pending](signoff/pending) with its figure; figures on the SRAM rest on its
typical-only timing view and are estimates. How the flow came to its present form is in the run records
([runs/runs.rst](runs/runs.rst)) and the commit messages.

**RTL freeze** is declared at commit b35b479, with coverage at 100% of lines and 99.8% of branches in CI
(`make ci`). From there on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message. Three changes followed, each for setup paths that a run showed, with ports and cycle counts
unchanged: 9985e76 registers the residual unit's datapath selects a cycle early, one copy per slice, ff89c58 does
the same for the fit lane's shared multiplier operand selects, and 3bcf84e registers the lanes' clock-gate enables,
the solve start and the model multiplier's selects from their next-state terms (assertions, an induction proof and a
cycle-exact comparison show them equal to the old signals). A fourth change mends two interface bugs that failing
tests showed: capture matches a window beat only against descriptors transferred no later than the beat and takes
and drops beats while it holds no descriptor, with two detector rules under Window stream in the interface, and the
ring node leaves a cycle between two packets passed on back to back.

![Final layout of run rel7's signed-off base (f80b014, 7de3a2f): the SRAM rows along the south and north edges, signal and clock wires between them](runs/rel7_routed.png)

The mutant draw of sign-off leaves two survivors (runs r1, r5, r7, rel6 and rel7). The ring request that is never reset is the one that the commit message of
9039a08 explains (it differs only for a ring reset within one clk period of the request). The other inverts bit 4
of the constant `i + 1` in one arm of the bit-length function that normalizes a lane's template sum
(`rtl/toa_fit_solve.sv`, `shift_template`). In sign-off's mutated netlist that arm is selected by bit 44 of the sum
(the constant is 45, and the mutant makes it 61), and bit 44 of a template sum is never set, since the sum is at most
1.65e12, below 2^41. No legal input reaches it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/toa_engine.toml` counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3 and the sky130A kit with its SRAM macros
(`$PDK_ROOT`).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on the sources, the bench, the mutants and coverage, the reference model's tests, the flow through
global placement and scan stitching, `signoff --early` on that database and the placement check. The flow stages run
one by one with `make synth`, `make place`, `make cts`, `make groute`, `make droute`, `make finish` and `make gds`,
with the trials `make cts-trial`, `make groute-trial` and `make clock-route-trial`; `make checks` runs the project's own sign-off scripts and
`make signoff` builds the base layout, runs the ECO beside the base's sign-off, then the ECO's sign-off once the
base's has ended, and both revisions' own checks (`make checks`, `make checks-eco`). `make eco` runs the hold and
transition ECO on the routed base (flow/eco.tcl, sign-off configuration `signoff/toa_engine_eco.toml` with the
stepping's limits in `signoff/toa_engine_eco.limits.toml`: 60 ps of hold uncertainty and a 1.0 ns transition), and
`make handoff` (or `make handoff REVISION=eco`) writes the views that chip integration needs into `build/handoff/`,
as [doc/integration.rst](doc/integration.rst) describes (see
[flow/README.rst](flow/README.rst)). Results go to `build/`, which you can link to a cache folder; a stage
reruns when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from the floorplan to the GDS |
| `scripts/` | the placement, clock, hold-buffer, ECO and npc.2 pair checks, the scan shift and four-state simulations, the congestion map, the GDS picture and the power-source list |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
