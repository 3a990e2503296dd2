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

The partition `sdi_port` is **signed off**: its whole sign-off run on the
final database and GDS gave SIGNOFF PASS in both modes at every corner
(28 checks passed, run sdi_port-07, recorded in `runs/signoff.csv`). The
top `coua_sdi` is **not signed off**: it is placed with its clock tree on
the partition's routed views, and its routing, GDS and whole sign-off are
open. Every open item stands in `signoff/pending` with its figure.

The RTL is frozen at commit 821272f. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

CI holds the lock, bench, coverage and mutants of both levels, the
four-state reset simulation, the partition's flow through placement with
its floorplan, supply and bus stage checks, and the early sign-off of both
levels.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). Every
figure before routing uses estimated parasitics and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Video clock, slow corner | 6.734 ns (148.5 MHz), WNS >= 0 at sign-off | partition +0.100 ns at sign-off; top placed +0.520 ns, after its tree +0.054 ns | sdi_port-07, coua_sdi-08 |
| Hold, both corners | >= 0 ns | partition +0.217 / +0.052 ns at sign-off; top +0.159 / +0.030 ns after tree | sdi_port-07, coua_sdi-08 |
| Uncertainty, derate | 200 ps setup, 50 ps hold, 5% OCV | in both levels' constraints; early sign-off passes both modes | CI early runs |
| Port budgets | io 2.7, xp and xb 3.7, aud and house 3.4, AHB 4.5 ns | in the top's constraints; early sign-off passes | CI early runs |
| Sustained rate of every video path | >= 2.97 Gb/s | 2.97 Gb/s (`bench_port_gbps`) | sign-off bench, workload run |
| Receive latency, pin to pin | <= 10 cycles, equal in all ports | 5 cycles, asserted in every run | sign-off bench |
| Transmit latency, pin to pin | <= 10 cycles, equal in all ports | 9 cycles, asserted in every run | sign-off bench |
| Expansion bus | exactly 4 stages | 4, asserted on RTL; 4 counted on the synthesized top with the placed partition netlist | sign-off bench, `scripts/count_xb_stages.py` |
| House strobes | same cycle in all ports, <= 4 cycles | cycle 4, checked through header timestamps | sign-off bench |
| Partition utilization | 52% | 49.3% placed, 52.5% after the tree | sdi_port-03 |
| Channels between partitions | <= 30 um | 20 um | coua_sdi-06 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.41% VDD, 0.42% VSS, fed at the south ends of its straps; top not routed | sdi_port-07 |
| Size | 17,000 cells a partition, 14,000 hub, 82,000 in all | partition 19,866 synthesized, 26,529 placed with tree; hub 13,109 synthesized, top 21,204 after its tree; about 125,000 placed in all | sdi_port-03, coua_sdi-08 |
| SRAMs | 14 | 14 (3 in each partition, 2 in the hub) | synthesis |
| Filter entries | 8 to 32, nearest 17,000 cells | 8 | sdi_port-01 |
| Bench, coverage, mutants | pass | pass (lines and branches over 90%, mutant bars met) | sign-off function checks |
| DRC, LVS, antennas, routing | clean | partition clean at sign-off; top not routed | sdi_port-07 |
| Sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; top not run | sdi_port-07 |

The partition is about 50% above its planned size at the smallest filter
table. Its 3,600 flip-flops (63.5 um2 each as scan flops with a reset pin)
take most of the area, so the partition is 1010 x 1150 um in place of the
plan's 850 x 960 um, and the outline is 5082.24 x 1199.94 um (4.2:1).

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

The test command is `make ci`, which `.ci/run` calls: the lock and bench
checks of both levels, mutants, the flow through placement of the partition
with its floorplan check, and the early sign-off of both levels. `make
sdi_port` and `make coua_sdi` build each level, and `make signoff` rebuilds
every level from a clean checkout and runs the whole sign-off.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module to a file |
| `tb/`, `model/` | top-level testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow: shared procedures and the stages of each level |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists open items |
| `doc/` | specification, interface specification, review findings, verification plan, protocol models |
| `runs/` | run table and run records |
