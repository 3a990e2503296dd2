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

The picture is the routed top of clean build 9 from its final GDS with
the four routed partitions merged (`scripts/gds_image.py`, layers Activ, Metal3, Metal4 and
TopMetal1, `make coua_sdi-image-gds`). West to east it shows `u_port0`,
`u_port1`, the hub region with its two library SRAMs in the north,
`u_port2` and `u_port3`. Each partition holds its three FIFO SRAMs in its
south-west part.

## Status

Release 1.0 of the design is signed off, and release 1.1 (below) is not
yet. Clean build 9, one `make signoff` from a clean
checkout with an empty build folder at commit 813a130, rebuilt both levels
from the committed files to GDS, ECO stages included, passed the whole
sign-off of the partition `sdi_port` (29 checks, run sdi_port-17) and of
the top `coua_sdi` (30 checks, run coua_sdi-20), both recorded in
`runs/signoff.csv`, and passed every own check, so `make signoff` exited 0
after 80 minutes. `signoff run --release` passed at both levels on the same
databases with `signoff/pending` empty; its rows now are release 1.1's.

The own checks are scan shift and four-state simulation, the expansion bus
stage count, utilization and channels, TM2.bR, the partition's closure at
the stated input slew, flat timing with all four partition contexts judged
against the partition's own figures, the pin diodes and the global route
overflow guard. The strict antenna deck ran after the build on the top's
final GDS and found no marker. The limits that remain are listed in section 6 of
`runs/release-1.0.rst` and in the integration datasheet.

The RTL is frozen at commit 821272f. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Release 1.0

Release 1.0 is the design of clean build 9 at commit 813a130 (runs
sdi_port-17 and coua_sdi-20), with the hand-off package that `make handoff`
gathers from its final databases and the records in `runs/release-1.0.rst`.
The release commit changes no RTL, constraint or flow stage file that the
build read, beyond comments of the global route stage's overflow check, so
`make signoff` at the release commit runs the same stages on the same
inputs. Clean build 10, one more `make signoff` from a clean checkout at
commit 798efe4, rebuilt build 9's final databases bit for bit, and `make
handoff` there gave the same package. The figures are in the table below.

## Release 1.1

Release 1.1 fixes a defect of release 1.0's inserter. SMPTE ST 299-1 keeps
audio data packets out of the line after the vertical switching line of
SMPTE RP 168, and release 1.0 could insert a queued packet into that
line's HANC (bench run `switch_line` on release 1.0: `audio packet C DID
e7 ... went out in line 8 HANC, expected line 9 HANC`). From release 1.1
the inserter keeps the line after each enabled switching line free of
inserted packets, the `SWITCH` register at port word 003h sets the two
switching lines (7 and 569 at reset), and bits 7:4 of the port ID word read
revision 1 (interface specification, sections 5.1 and 12).

The change is a functional ECO of release 1.0's routed partition. Release
1.0's RTL, bench, constraints and flow stay as they were. The RTL and bench
changes are the patches in `eco/`, which `make eco-source` applies to a copy
under `build/eco/src`. `flow/eco/` patches release 1.0's final partition
database (new cones from the patched synthesis, new flops on free or new
clock leaves and in the scan chains, dead gates removed, release cells
locked), routes the changed nets, repairs twice on the routed patch's own
extraction and writes GDS, LEF and Liberty views. The top's own netlist,
placement and routing are release 1.0's, with a new merged GDS.
`signoff/sdi_port_eco.toml` and `signoff/coua_sdi_eco.toml` add `equiv`
against the patched synthesis, a `[frozen]` table and the ECO's goals to
the same locked limits.

Release 1.1 is not signed off. Its best trial, trial 21 of
`runs/sdi_port_eco-01-keep-out.rst`, made by the stage of commit a8c8633
in a working build folder and not from a clean checkout, misses setup at
sign-off by 0.084 ns on 2 endpoints of the counter clear decode (release
1.0 paths that the patch loads) and output setup by 0.0015 ns on
`lk_w_dn_o[44]`. The partition sign-off (`signoff/sdi_port_eco.toml`)
passed 26 checks, LVS, DRC, antenna and mutants among them; `equiv` proved
every point and `[frozen]` passed every kept item (688 cells added, 91
removed, none moved), both failing only on stale pending rows since
removed; the ECO's goals on setup and on the slow corner's mean clock
arrival (1.8651 ns against at most 1.8627 ns) failed. The top's sign-off
(`signoff/coua_sdi_eco.toml`) passed 30 checks, `[frozen]` and `equiv`
among them, and failed only `levels`, since the partition's failed. Flat
timing across both levels misses setup by the partition's own -0.209 ns
and holds at +0.025 ns. The bench of the
patched tree passes every run at both levels in CI, the partition's scan
shift simulation passes its four chains (921, 949, 901 and 913 flops), and
release 1.0 is unchanged. `signoff/pending` and `runs/release-1.1.rst`
list what remains.

`make signoff` builds release 1.0 and then release 1.1. `make signoff-1.0`
builds release 1.0 alone, as before, and `make handoff-1.1` gathers the
release 1.1 package.

## Targets and results

Figures come from clean build 9 at commit 813a130 (runs sdi_port-17 and
coua_sdi-20, record `runs/make-signoff.rst`) unless a row names another
run. Sign-off figures are on extracted parasitics with 5% derates at every
corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Video clock, slow corner | 6.734 ns (148.5 MHz), WNS >= 0 at sign-off | partition +0.061 ns, top +0.218 ns; flat across both levels +0.074 ns | build 9 |
| Hold, both corners | >= 0 ns | partition +0.200 / +0.046 ns, top +0.260 / +0.064 ns (slow / fast); flat +0.214 / +0.024 ns | build 9 |
| Uncertainty, derate | 200 ps setup, 50 ps hold, 5% OCV | in both levels' constraints; sign-off's sdc check passes | build 9 |
| Port budgets of the top | io 2.7, xp and xb 3.7, aud and house 3.4, AHB 4.5 ns | met at the top's sign-off | build 9 |
| Partition budgets in all four contexts | one set of budgets (3.0 and 4.0 ns outside, 0.0 ns hold, 1.0 ns feedthrough) | every flat path met and every context fits, judged against the partition's own figures; worst hold outside +0.005 ns (`u_port0` `xb_out`), `u_port0` `xb_in` uses 3.953 of 4.0 ns | build 9, `make coua_sdi-flat` |
| Input slew at partition pins | 0.80 ns, stated in the views | sign-off's electrical check passes at every partition pin; flat timing reads at most 0.767 ns; the partition meets setup and hold when timed at 0.80 ns | build 9 |
| Clock slew at register pins | 150 ps at the typical corner (sign-off's bar) | partition 43.1 ps, top 117.9 ps | build 9 |
| Sustained rate of every video path | >= 2.97 Gb/s | 2.97 Gb/s (`bench_port_gbps`) | build 9, bench |
| Receive latency, pin to pin | <= 10 cycles, equal in all ports | 5 cycles, asserted in every run, also on the final netlists | build 9, bench and gatesim |
| Transmit latency, pin to pin | <= 10 cycles, equal in all ports | 9 cycles, asserted in every run, also on the final netlists | build 9, bench and gatesim |
| Expansion bus | exactly 4 stages | 4 on the final netlists (1 a partition) | build 9, `make check-xb-final-top` |
| House strobes | same cycle in all ports, <= 4 cycles | cycle 4, checked through header timestamps | build 9, bench |
| Partition utilization | 52% | 53.35% routed, antenna diodes included | build 9, `make check-utilization` |
| Channels between partitions | <= 30 um | 20.56 um | build 9, `make check-channels` |
| Die area | at most 1,162,000 um2 a partition and 6,100,000 um2 the top | 1,161,500 um2 (1010 x 1150 um) and 6,098,400 um2 (5082.24 x 1199.94 um) | build 9, goals |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.43%, top 0.63%, each fed only at the south ends of its straps | build 9 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide; pass on both GDS | build 9, `make check-tm2-top` |
| Scan | 4 chains a partition, 3 + 1 in the hub, outputs known after reset | 20 chains shift every bit on the final netlists; no output unknown after reset in the four-state simulation | build 9 |
| Size | planned 19,863 cells a partition and 13,103 in the hub, 92,555 in all (estimates 17,000, 14,000 and 82,000) | 19,863 and 13,103 synthesized; 27,208 placed a partition and 25,174 in the top, diodes included | build 9, specification section 10 |
| SRAMs | 14 | 14 (3 in each partition, 2 in the hub) | synthesis |
| Filter entries | 8 to 32, nearest the planned size | 8 | sdi_port-01 |
| Bench, coverage, mutants | pass | pass at both levels: lines 99.7%, branches 99.1% at the top; mutants 30 of 30 in the partition, 29 of 30 at the top (control 19 of 20 at both) | build 9 |
| DRC, LVS, antennas, routing | clean | clean at both levels; the strict antenna deck on the top's final GDS gives 0 markers; every one of the 2,876 partition pin nets carries its diode (`make coua_sdi-pin-diodes`) | build 9 |
| Power, workload at 148.5 MHz | not specified | partition 41.9 mW, top 184.4 mW with the four partitions | build 9 |
| Sign-off | SIGNOFF PASS at every level from one `make signoff` run, every own check passing | SIGNOFF PASS at both levels (29 and 30 checks passed) from one `make signoff` run, recorded; every own check passes; `make signoff` exits 0 | build 9 |
| Release bars | `signoff run --release` passes at every level | SIGNOFF PASS at both levels (30 and 31 checks passed, the record compared) | release runs on build 9 |

## Exit criteria

The three exit criteria of the requirements stand as follows.

| Exit criterion | Status | Shown by |
|---|---|---|
| Subsystem GDS and netlist, partition abstracts, bus plan, pin orders and partition budgets handed off | package gathered, with LEF antenna areas, Liberty of three corners, SPEF and standalone SDC; bus plan, pin orders and budgets in `doc/integration.rst`, `doc/pins_sdi_port.rst` and `doc/pins_coua_sdi.rst` | `make handoff` on the final databases (12 of 12 check sessions pass), `runs/release-1.0.rst` |
| Flat timing and all four partition contexts close on the same budgets | every flat path met (setup +0.074 ns, hold +0.024 ns); every context fits (worst hold outside +0.005 ns) | `make coua_sdi-flat` on build 9, contexts table in `doc/integration.rst` |
| Latency assertions on the final netlist, and the expansion bus's four stages from pin to pin | gatesim on both final netlists passes every latency assertion; 4 register stages on every `xb` bit | sign-off gatesim and `make check-xb-final-top`, build 9 |

## Building

The project needs these tools, all installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of both levels |
| Yosys (with `read_slang`) | synthesis |
| OpenROAD and OpenSTA | floorplan, power grid, scan, placement, clock tree, routing, views, flat timing, the hand-off check |
| Verilator | the testbench (through `signoff`) |
| Icarus Verilog | the four-state reset and scan shift simulations |
| KLayout | GDS, layout pictures, the TM2.bR and strict antenna checks |
| Rumur | the protocol models (`make model`, outside CI) |
| IHP SG13G2 PDK | cells, SRAMs and technology files, from `$PDK_ROOT` |

The test command is `make ci`, which `.ci/run` calls: the lock, bench and
coverage checks of both levels, mutants, the four-state reset simulation,
the flow through placement of the partition with its floorplan, supply and
bus stage checks, and the early sign-off of both levels.

`make signoff` rebuilds both levels from a clean checkout to their final
databases and GDS, ECO stages included, runs the whole sign-off of the
partition and of the top with `--record`, then the own checks on the final
layouts (`make checks-final`), flat timing with the partition contexts
(`make coua_sdi-flat`) and the pin diode check (`make coua_sdi-pin-diodes`),
and fails when any of them fails. It then runs release 1.1: the partition
ECO stage, both ECO sign-offs with `--record` and the same own checks on
the ECO's layouts (`make checks-eco`). Release 1.0 alone (`make
signoff-1.0`) takes about 80 minutes on eleven cores (clean build 9). The
whole target with release 1.1 has not yet run from a clean checkout. `make handoff` then gathers the hand-off package under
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
| `tb/`, `model/` | top-level testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow: shared procedures, the stages of each level, flat timing and the hand-off rules |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists open items |
| `doc/` | specification, interface specification, integration datasheet and pin orders, review findings, verification plan, own checks, protocol models |
| `runs/` | run table, run records and the release record |
