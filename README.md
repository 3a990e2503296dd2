# Coua-SDI

Coua-SDI is a four-port 3G-SDI Level A ancillary extract-and-insert subsystem
for a broadcast router I/O chip, in IHP SG13G2 at 148.5 MHz. Each port
descrambles and word-aligns its receive stream, checks line numbers and CRCs,
extracts filtered ancillary packets (audio, timecode, payload ID, user
packets) into SRAM FIFOs and passes the aligned video to the crosspoint. On
transmit it marks filtered packets deleted, inserts packets from a library
into free ancillary space and rebuilds checksums and line CRCs. A hub holds
the AHB-Lite slave, merges the extracted packets onto one 64-bit audio stream
and schedules insertion. The design has two levels: the partition `sdi_port`,
hardened once and placed four times, and the top `coua_sdi` with the hub.

![Routed coua_sdi from its merged GDS](doc/images/coua_sdi_gds.png)

The picture is the routed top of clean build 16 from its final GDS with
the four routed partitions merged (`scripts/gds_image.py`, layers Activ, Metal3, Metal4 and
TopMetal1, `make coua_sdi-image-gds`). West to east it shows `u_port0`,
`u_port1`, the hub region with its two library SRAMs in the north,
`u_port2` and `u_port3`. Each partition holds its three FIFO SRAMs in its
south-west part.

## Status

Release 1.1 (below) is signed off. Clean build 16, one `make signoff`
from a clean checkout with an empty build folder at commit 517b3ad,
rebuilt both levels from the committed files to GDS in 94 minutes and
exited 0. The partition `sdi_port` gave SIGNOFF PASS with 29 checks (run
sdi_port-22) and the top `coua_sdi` with 30 (run coua_sdi-25), both
recorded in `runs/signoff.csv`, and `signoff run --release` passed at
both levels. Every own check passed. Flat timing meets every path (setup
+0.080 ns, hold +0.046 ns) and all four partition contexts fit their
budgets, the tightest with 0.021 ns of setup (`u_port0` `xb_in`) and
0.027 ns of hold (`u_port3` `xp_tx_data`). `signoff/pending` is empty.
`runs/release-1.1.rst` records the release. Release 1.0 was signed off
before it.

The own checks of `make signoff` are scan shift and four-state
simulation, the expansion bus stage count, utilization and channels,
TM2.bR, the partition's closure at the stated input slew, flat timing with
all four partition contexts judged against the partition's own figures,
the pin diodes and the global route overflow guard. CI also runs the hub
bench with its probes, which reach inside the design, a bench of the
partition's link edges at its own ports (four copies of `sdi_port`, one
for each strap), and the top-level bench from an all-ones start, each
with broken copies of the RTL that it must fail (`doc/verification.rst`,
section 11).

The RTL has been frozen since commit 821272f. Each later RTL change names
in its commit the failing test that called for it.

## Release 1.1

Release 1.1 makes three changes, each shown first by a bench run that
fails on the RTL before it:

- The inserter keeps every inserted packet out of the line after each
  enabled switching line (interface specification, section 5.1), since
  SMPTE ST 299-1 keeps audio data packets out of the line after the
  switching line of SMPTE RP 168. The `SWITCH` register at port word 003h
  sets the two switching lines (7 and 569 at reset), and bits 7:4 of the
  port ID word read revision 1. Run `switch_line` failed on release 1.0
  with `audio packet C DID e7 ... went out in line 8 HANC, expected line 9
  HANC`.
- The scheduler holds line strobes that arrive during a pass in a queue of
  four, and counts every destination of a strobe that finds the queue full
  in `SCHED_SKIPPED` (section 8). Before, a second strobe during a pass
  replaced the waiting one, and run `sched_burst` read `SCHED_SENT` 16 of
  20 with none skipped.
- Each reset reaches the other clock's half of the bridge through two
  stages that sample it as data on both edges, and the acknowledge takes a
  third stage into `clk_ahb` (section 13). Before, each reset cleared the
  other half at once, and run `reset_capture`, which lets the capturing
  registers take random values where a reset changes their inputs between
  two edges, changed a library word and hung the AHB bus.

An AHB access now takes one `clk_ahb` cycle more. The partition's pins,
pin order, outline, grid and budgets, and the top's ports and outline, are
those of release 1.0, except that the partition now closes `xb_in` hold
for data that arrives 0.12 ns early. Both levels were laid out again by a
new run, since the hub's repairs change the top's RTL. Three changes of
the flow came with that layout:

- The top's last ECO stage counts each partition's registers from flat
  timing of both levels' final netlists and trims them to within 8 ps of
  each other and to 0.125 ns before the hub's mean, since the keep-out
  layout moved the partition view's longest tree path, on which the clock
  stage balances (`runs/coua_sdi-22-contexts.rst`, and for the trim's
  steps `runs/make-signoff.rst`, section 18).
- The partition takes the hold margin of `u_port0`'s `xb_in`, which the
  top could not give without spending that bus's setup budget, and makes
  each `xb_in` input buffer that is short of it a delay cell
  (`runs/sdi_port-20-xb-hold.rst`).
- The top's diode move follows up to sixteen buffers in front of a
  partition pin.

The keep-out was first made as a functional ECO of release 1.0's
partition, which missed setup by 0.084 ns
(`runs/sdi_port_eco-01-keep-out.rst`). Its patches (`eco/`), stage
scripts (`flow/eco/`, `flow/eco.mk`) and configurations
(`signoff/*_eco.toml`) stay in the tree outside the build and CI, and run
at commit 49b1596.

## Release 1.0

Release 1.0 is the design of clean build 9 at commit 813a130 (runs
sdi_port-17 and coua_sdi-20), with the hand-off package that `make handoff`
gathers from its final databases and the records in `runs/release-1.0.rst`.
`make signoff` at commit 813a130, or at 798efe4 (clean build 10, which
rebuilt build 9's final databases bit for bit), builds release 1.0.

## Targets and results

Figures come from clean build 16 at commit 517b3ad (runs sdi_port-22 and
coua_sdi-25, record `runs/make-signoff.rst`, section 18), the layout of
release 1.1, unless a row names another run. Sign-off figures are on
extracted parasitics with 5% derates at every corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Video clock, slow corner | 6.734 ns (148.5 MHz), WNS >= 0 at sign-off | partition +0.082 ns, top +0.145 ns; flat across both levels +0.080 ns | build 16 |
| Hold, both corners | >= 0 ns | partition +0.216 / +0.051 ns, top +0.250 / +0.070 ns (slow / fast); flat +0.208 / +0.046 ns | build 16 |
| Uncertainty, derate | 200 ps setup, 50 ps hold, 5% OCV | in both levels' constraints; sign-off's sdc check passes | build 16 |
| Port budgets of the top | io 2.7, xp and xb 3.7, aud and house 3.4, AHB 4.5 ns | met at the top's sign-off | build 16 |
| Partition budgets in all four contexts | one set of budgets (3.0 and 4.0 ns outside, 0.0 ns hold, 1.0 ns feedthrough; the partition itself closes `xb_in` for -0.12 ns of hold) | every context fits: `io_rx_data` up to 2.948 of 3.0 ns, `xp_tx_data` up to 3.944 of 4.0 ns, `u_port0` `xb_in` 3.979 of 4.0 ns, hold outside +0.027 ns or more | build 16, `make coua_sdi-flat` |
| Input slew at partition pins | 0.80 ns, stated in the views | sign-off's electrical check passes at every partition pin; the partition meets setup and hold when timed at 0.80 ns; worst pin 0.740 ns in flat timing | build 16 |
| Clock slew at register pins | 150 ps at the typical corner (sign-off's bar) | sign-off's clocks check passes at both levels (its `clock_slew_ps` figure 56.1 ps in the partition, 55.4 ps at the top) | build 16 |
| Sustained rate of every video path | >= 2.97 Gb/s | 2.97 Gb/s (`bench_port_gbps`) | build 16, bench |
| Receive latency, pin to pin | <= 10 cycles, equal in all ports | 5 cycles, asserted in every run, also on the final netlists | build 16, bench and gatesim |
| Transmit latency, pin to pin | <= 10 cycles, equal in all ports | 9 cycles, asserted in every run, also on the final netlists | build 16, bench and gatesim |
| Expansion bus | exactly 4 stages | 4 on the final netlists (1 a partition) | build 16, `make check-xb-final-top` |
| House strobes | same cycle in all ports, <= 4 cycles | cycle 4, checked through header timestamps | build 16, bench |
| Partition utilization | 52% | 54.31% routed, antenna diodes included (the check allows 4 points) | build 16, `make check-utilization` |
| Channels between partitions | <= 30 um | pass at their planned widths | build 16, `make check-channels` |
| Die area | at most 1,162,000 um2 a partition and 6,100,000 um2 the top | 1,161,500 um2 (1010 x 1150 um) and 6,098,383 um2 | build 16, goals |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.43%, top 0.65%, each fed only at the south ends of its straps | build 16 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | pass on both GDS | build 16, `make check-tm2-top` |
| Scan | 4 chains a partition, 3 + 1 in the hub, outputs known after reset | 20 chains shift every bit on the final netlists (921 flops a partition chain, hub 1,308, 1,308, 1,306 and 94); no output unknown after reset in the four-state simulation | build 16 |
| Size | planned 20,282 cells a partition and 14,437 in the hub, 95,565 in all (estimates 17,000, 14,000 and 82,000) | 20,282 and 14,437 synthesized; 27,629 placed a partition and 26,165 in the top | build 16, specification section 10 |
| SRAMs | 14 | 14 (3 in each partition, 2 in the hub) | synthesis |
| Filter entries | 8 to 32, nearest the planned size | 8 | sdi_port-01 |
| Bench, coverage, mutants | pass | pass at both levels: lines 99.5%, branches 98.9% at the top; mutants 30 of 30 in the partition, 29 of 30 at the top (control 19 of 20 at both) | build 16 |
| DRC, LVS, antennas, routing | clean | clean at both levels; every one of the 2,866 partition pin nets that needs a diode carries one (`make coua_sdi-pin-diodes`) | build 16 |
| Power, workload at 148.5 MHz | not specified | partition 42.9 mW, top 189.3 mW with the four partitions | build 16 |
| Sign-off | SIGNOFF PASS at every level from one `make signoff` run, every own check passing | met: SIGNOFF PASS at both levels (29 and 30 checks passed) from one `make signoff` run, recorded, and every own check passes, so `make signoff` exits 0 | build 16 |
| Release bars | `signoff run --release` passes at every level | SIGNOFF PASS at both levels (30 and 31 checks passed, the lock and the record compared) | release runs on build 16 |

## Exit criteria

The three exit criteria of the requirements stand as follows.

| Exit criterion | Status | Shown by |
|---|---|---|
| Subsystem GDS and netlist, partition abstracts, bus plan, pin orders and partition budgets handed off | release 1.1's package gathered from build 16 (22 files, both databases named by run), with LEF antenna areas, Liberty of three corners, SPEF and standalone SDC; bus plan, pin orders and budgets in `doc/integration.rst`, `doc/pins_sdi_port.rst` and `doc/pins_coua_sdi.rst`; release 1.0's package from build 9 | `make handoff` on build 16 (12 of 12 check sessions pass), `runs/release-1.1.rst` |
| Flat timing and all four partition contexts close on the same budgets | met: every flat path meets (setup +0.080 ns, hold +0.046 ns) and every context of the four instances fits | `make coua_sdi-flat` on build 16, `runs/make-signoff.rst`, section 18 |
| Latency assertions on the final netlist, and the expansion bus's four stages from pin to pin | gatesim on both final netlists passes every latency assertion; 4 register stages on every `xb` bit | sign-off gatesim and `make check-xb-final-top`, build 16 |

## Building

The project needs these tools, all installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of both levels |
| Yosys (with `read_slang`) | synthesis |
| OpenROAD and OpenSTA | floorplan, power grid, scan, placement, clock tree, routing, views, flat timing, the hand-off check |
| Verilator | the testbench (through `signoff` and `tb/run.sh`), the hub bench, the partition link bench |
| Icarus Verilog | the four-state reset and scan shift simulations |
| KLayout | GDS, layout pictures, the TM2.bR and strict antenna checks |
| Rumur | the protocol models (`make model`, outside CI) |
| IHP SG13G2 PDK | cells, SRAMs and technology files, from `$PDK_ROOT` |

The test command is `make ci`, which `.ci/run` calls: the lock, bench and
coverage checks of both levels, mutants, the hub bench with its probes
(`scripts/hub_bench.sh`), the partition link bench
(`scripts/port_link_sim.sh`), the top-level bench from an all-ones start
(`scripts/bench_ones.sh`), the four-state reset simulation, the flow through
placement of the partition with its floorplan, supply and bus stage checks,
and the early sign-off of both levels.

`make signoff` rebuilds both levels from a clean checkout to their final
databases and GDS, ECO stages included, runs the whole sign-off of the
partition and of the top with `--record`, then the own checks on the final
layouts (`make checks-final`), flat timing with the partition contexts
(`make coua_sdi-flat`) and the pin diode check (`make coua_sdi-pin-diodes`),
and fails when any of them fails. The OpenROAD sessions run on ten threads
for the partition and six for the top. `make handoff` then gathers the hand-off package under
`build/handoff` with its manifest and times it alone in OpenSTA.
`make coua_sdi-views-vs-flat` compares the top timed through the partition
views with flat timing, and `make coua_sdi-antenna` runs the strict antenna
deck on the top's GDS (about half an hour on one core). `make
datasheet-tables BUILD=FOLDER PORT_RUN=... TOP_RUN=...` writes the
integration datasheet's tables from a build folder (`doc/tables/`).

## Contents

The repository holds the folders below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module to a file |
| `tb/`, `model/` | top-level testbench, the hub bench and the reference model; `model/murphi/` protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow: shared procedures, the stages of each level, flat timing and the hand-off rules |
| `scripts/` | the project's own checks |
| `tests/cases/` | harnesses of the own checks: four-state reset, scan shift and the partition link bench |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists open items |
| `doc/` | specification, interface specification, integration datasheet and pin orders, review findings, verification plan, own checks, protocol models |
| `runs/` | run table, run records and the release records |
| `eco/`, `flow/eco/` | the partition ECO of the keep-out on release 1.0's databases, outside the build; it runs at commit 49b1596 |
