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

![Placed partition sdi_port](doc/images/sdi_port_place.png)

The picture is the placed partition (`make sdi_port-image`), with the three
FIFO SRAMs stacked against the west edge.

## Status

The design is **not yet signed off**. Each level has passed the whole
sign-off on its final database and GDS (SIGNOFF PASS, the partition
`sdi_port` in run sdi_port-07 and the top `coua_sdi` in run coua_sdi-11,
both recorded in `runs/signoff.csv`), but those figures come from stages
run one at a time, not from one `make signoff` run from a clean checkout.
Two of the project's own checks also fail and stand in `signoff/pending`:
the four-state simulation finds ten scan outputs unknown in function mode,
and flat timing finds `u_port0`'s `xb_in` 0.29 ns over the budget that the
partition was closed on, with every path met.

The RTL is frozen at commit 821272f. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

CI holds the lock, bench, coverage and mutants of both levels, the
four-state reset simulation, the partition's flow through placement with
its floorplan, supply and bus stage checks, and the early sign-off of both
levels.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). Sign-off
figures are on extracted parasitics with 5% derates at every corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Video clock, slow corner | 6.734 ns (148.5 MHz), WNS >= 0 at sign-off | partition +0.100 ns, top +0.231 ns; flat across both levels +0.045 ns | sdi_port-07, coua_sdi-11 |
| Hold, both corners | >= 0 ns | partition +0.217 / +0.052 ns, top +0.218 / +0.065 ns; flat +0.173 / +0.024 ns | sdi_port-07, coua_sdi-11 |
| Uncertainty, derate | 200 ps setup, 50 ps hold, 5% OCV | in both levels' constraints; sign-off sdc passes | sdi_port-07, coua_sdi-11 |
| Port budgets | io 2.7, xp and xb 3.7, aud and house 3.4, AHB 4.5 ns | met at the top's sign-off; flat contexts fit except `u_port0` `xb_in` (4.292 of 4.0 ns) | coua_sdi-11 |
| Clock slew at register pins | 150 ps at the typical corner (sign-off's bar) | top 144.2 ps | coua_sdi-11 |
| Sustained rate of every video path | >= 2.97 Gb/s | 2.97 Gb/s (`bench_port_gbps`) | sign-off bench, workload run |
| Receive latency, pin to pin | <= 10 cycles, equal in all ports | 5 cycles, asserted in every run, also on the final netlists | sign-off bench, gatesim |
| Transmit latency, pin to pin | <= 10 cycles, equal in all ports | 9 cycles, asserted in every run, also on the final netlists | sign-off bench, gatesim |
| Expansion bus | exactly 4 stages | 4 on the final netlists (1 a partition) | `make check-xb-final-top` |
| House strobes | same cycle in all ports, <= 4 cycles | cycle 4, checked through header timestamps | sign-off bench |
| Partition utilization | 52% | 52.65% routed (53.02% with antenna diodes) | sdi_port-07, `make check-utilization` |
| Channels between partitions | <= 30 um | 20.56 um | `make check-channels` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.41% VDD, 0.42% VSS; top 0.64% VDD, 0.68% VSS; both fed only at the south ends of their straps | sdi_port-07, coua_sdi-11 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide; pass on both GDS | `make check-tm2-top` |
| Size | 17,000 cells a partition, 14,000 hub, 82,000 in all | 84,052 synthesized cells in all; partition 26,617 placed without diodes, top 24,491 placed with its 3,178 diodes | coua_sdi-11 sign-off size |
| SRAMs | 14 | 14 (3 in each partition, 2 in the hub) | synthesis |
| Filter entries | 8 to 32, nearest 17,000 cells | 8 | sdi_port-01 |
| Bench, coverage, mutants | pass | pass at both levels (lines 99.7%, branches 99.1% at the top; partition mutants 30 of 30) | sdi_port-07, coua_sdi-11 |
| DRC, LVS, antennas, routing | clean | clean at both levels | sdi_port-07, coua_sdi-11 |
| Power, workload at 148.5 MHz | not specified | partition 41.5 mW, top 181.4 mW with the four partitions | sdi_port-07, coua_sdi-11 |
| Sign-off | SIGNOFF PASS at every level from one `make signoff` run | SIGNOFF PASS at both levels, stage by stage; the one-command run is still to come | sdi_port-07, coua_sdi-11 |

The partition is about 50% above its planned size at the smallest filter
table. Its 3,600 flip-flops (63.5 um2 each as scan flops with a reset pin)
take most of the area, so the partition is 1010 x 1150 um (core 1003.2 x
1141.6 um) in place of the plan's 850 x 960 um, at 52% utilization, and
the top's outline is 5082.24 x 1199.94 um (core 5081.28 x 1190.70 um,
aspect 4.2:1), with a hub region of 960 um.

![Routed hub region of coua_sdi](doc/images/coua_sdi_route.png)

The second picture is the routed hub region between `u_port1` and
`u_port2` (`make coua_sdi-image-route`).

## Building

The project needs these tools, all installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of both levels |
| Yosys (with `read_slang`) | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, views |
| Verilator | the testbench (through `signoff`) |
| Icarus Verilog | the four-state reset simulation |
| KLayout | layout pictures and GDS |
| Rumur | the protocol models (`make model`, outside CI) |
| IHP SG13G2 PDK | cells, SRAMs and technology files, from `$PDK_ROOT` |

The test command is `make ci`, which `.ci/run` calls: the lock, bench and
coverage checks of both levels, mutants, the four-state reset simulation,
the flow through placement of the partition with its floorplan, supply and
bus stage checks, and the early sign-off of both levels. `make signoff`
rebuilds every level from a clean checkout to its final database and GDS,
ECO stages included, runs the whole sign-off of the partition and of the
top, then the own checks on the final layouts (`make checks-final`) and
flat timing across both levels (`make coua_sdi-flat`). It takes hours, and
its stages were run one at a time for the figures above, not as one
`make signoff` run. `make views` gathers the hand-off views of both levels
(GDS, LEF, Liberty slow, typical and fast, netlist, SPEF for each corner,
SDC for each mode) under `build/handoff/sdi_port` and `build/coua_sdi/views`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module to a file |
| `tb/`, `model/` | top-level testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow: shared procedures and the stages of each level |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists open items |
| `doc/` | specification, interface specification, integration datasheet and pin orders, review findings, verification plan, own checks, protocol models |
| `runs/` | run table and run records |
