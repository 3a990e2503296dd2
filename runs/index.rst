.. ==========================================================================
.. index.rst  Table of the flow runs of both levels
.. ==========================================================================

==================
Coua-SDI Flow Runs
==================

1 Runs
======

Each row below is one run that decided something, with its record beside
this file. Timing is at the slow corner (setup) and at both corners (hold),
with estimated parasitics, 5% derates and 200 ps of setup uncertainty, so
every figure before routing is an estimate. Overflow is the global router's,
and DRC counts are the detailed router's markers (n/a where no run was
routed in detail). Area is standard-cell
area, SRAMs excluded.

.. table:: Run table

   ====================== =============== ======== ======== =============== ======== ===== ========= ======
   Run                    Stage reached   WNS (ns) TNS (ns) Hold slow/fast  Overflow DRC   Area um2  Cells
   ====================== =============== ======== ======== =============== ======== ===== ========= ======
   sdi_port-01            placement       -0.022   -0.029   +0.086 / +0.043 15,204   n/a   460,366   27,981
   sdi_port-02 trial 8    global route    +0.098   0        not read        1,318    n/a   not read  not read
   sdi_port-02 trial 9    global route    +0.012   0        not read        319      n/a   not read  not read
   sdi_port-03 placed     placement       +0.012   0        +0.066 / +0.035 319      n/a   422,035   25,286
   sdi_port-03 tree       clock tree      +0.013   0        +0.038 / +0.031 not run  n/a   449,432   26,529
   sdi_port-05 routed     final, GDS      -0.413   -3.05    +0.193 / +0.055 0        0     449,839   26,583
   sdi_port-05 sign-off   whole sign-off  -0.767   -9.41    +0.209 / +0.049 0        0     452,990   27,162
   sdi_port-06 trial 2    ECO on a copy   +0.157   0        +0.193 / +0.053 0        0     449,966   26,583
   sdi_port-07 final      ECO, GDS        +0.045   0        +0.217 / +0.045 0        0     450,918   26,617
   sdi_port-07 sign-off   whole sign-off  +0.100   0        +0.217 / +0.052 0        0     454,080   n/a
   sdi_port-08 final      ECO, GDS        +0.017   0        +0.196 / +0.044 0        0     450,864   26,613
   sdi_port-08 sign-off   whole sign-off  +0.067   0        +0.197 / +0.044 0        0     453,874   n/a
   sdi_port-09 final      ECO, GDS        +0.017   0        +0.196 / +0.044 0        0     451,116   26,614
   sdi_port-09 sign-off   whole sign-off  +0.067   0        +0.196 / +0.044 0        0     454,110   n/a
   sdi_port-10 sign-off   clean build 1   +0.067   0        n/a / +0.044    0        0     454,119   n/a
   sdi_port-11 sign-off   clean build 2   +0.061   0        n/a / +0.046    0        0     456,870   n/a
   sdi_port-12 sign-off   clean build 3   +0.061   0        +0.200 / +0.046 0        0     456,870   27,208
   sdi_port-13 sign-off   clean build 4   +0.061   0        +0.200 / +0.046 0        0     456,888   27,208
   sdi_port-14 sign-off   clean build 5   +0.061   0        +0.200 / +0.046 0        0     456,888   27,208
   sdi_port-15 sign-off   clean build 7   +0.061   0        +0.200 / +0.046 0        0     456,888   27,208
   sdi_port-16 sign-off   clean build 8   +0.061   0        +0.200 / +0.046 0        0     456,888   27,208
   sdi_port-17 sign-off   clean build 9   +0.061   0        +0.200 / +0.046 0        0     456,888   27,208
   coua_sdi-01            placement       +0.499   0        -0.038 / +0.010 not run  n/a   372,280   19,455
   coua_sdi-02            global route    -0.122   -0.271   +0.023 / +0.014 0        n/a   377,834   19,855
   coua_sdi-03            placement       +0.056   0        +0.085 / +0.060 571      n/a   371,718   19,159
   coua_sdi-04            clock tree      failed   failed   failed          not run  n/a   failed    failed
   coua_sdi-05            placement       +0.127   0        -0.369 / -0.144 7,822    n/a   375,574   19,707
   coua_sdi-06            placement       +0.158   0        +0.072 / +0.046 36       n/a   372,083   19,217
   coua_sdi-07            clock tree      +0.098   0        +0.192 / +0.030 not run  n/a   428,126   21,202
   coua_sdi-08 placed     placement       +0.520   0        +0.210 / -0.303 61       n/a   378,360   19,438
   coua_sdi-08 tree       clock tree      +0.054   0        +0.159 / +0.030 245      n/a   428,585   21,204
   coua_sdi-09            global route    +0.083   0        +0.171 / +0.035 0        n/a   427,915   21,249
   coua_sdi-10 final      final, GDS      +0.123   0        +0.173 / +0.037 0        0     429,512   21,305
   coua_sdi-10 sign-off   whole sign-off  +0.225   0        +0.218 / +0.063 0        0     446,811   24,483
   coua_sdi-11 sign-off   ECO, sign-off   +0.231   0        +0.218 / +0.065 0        0     446,878   24,491
   coua_sdi-12 sign-off   clean build 1   +0.045   0        n/a / +0.064    0        0     448,487   n/a
   coua_sdi-13 sign-off   clean build 3   +0.152   0        +0.219 / +0.071 0        0     450,260   24,597
   coua_sdi-14 sign-off   clean build 4   +0.125   0        +0.261 / +0.069 0        0     453,854   25,113
   coua_sdi-15 sign-off   clean build 5   +0.116   0        +0.262 / +0.069 0        0     453,939   25,120
   coua_sdi-16 sign-off   build 5, ECO    +0.118   0        +0.261 / +0.043 0        0     453,939   25,120
   coua_sdi-17 sign-off   build 5, ECO    +0.115   0        +0.252 / +0.039 0        0     453,967   25,125
   coua_sdi-18 sign-off   clean build 7   +0.115   0        +0.252 / +0.039 0        0     453,967   25,125
   coua_sdi-19 sign-off   clean build 8   +0.218   0        +0.260 / +0.064 0        0     454,364   25,160
   coua_sdi-20 sign-off   clean build 9   +0.218   0        +0.260 / +0.064 0        0     454,440   25,174
   sdi_port_eco-01 t3     ECO, extracted  -3.468   -1,398   +0.200 / +0.045 n/a      0     458,140   26,949
   sdi_port_eco-01 t11    ECO, extracted  -1.927   -39.16   +0.200 / +0.045 n/a      0     461,206   27,291
   sdi_port_eco-01 t12    ECO, extracted  -1.316   -47.22   +0.200 / +0.045 n/a      0     463,044   27,349
   sdi_port_eco-01 t13    ECO, extracted  -1.808   -38.82   +0.200 / +0.045 n/a      0     463,162   27,352
   sdi_port_eco-01 t17    ECO, extracted  -0.730   -37.17   +0.200 / +0.045 0        0     463,536   27,409
   sdi_port_eco-01 t17    whole sign-off  -0.615   -18.86   not read        0        0     not read  not read
   sdi_port_eco-01 t18    ECO, routed     -2.156   -59.52   +0.200 / +0.045 n/a      n/a   464,153   27,487
   sdi_port_eco-01 t19    ECO, routed     -1.075   -29.04   +0.200 / +0.045 n/a      n/a   not read  not read
   sdi_port_eco-01 t20    ECO, extracted  -0.627   -1.10    +0.200 / +0.045 n/a      n/a   not read  not read
   sdi_port_eco-01 t21    ECO, extracted  -0.209   -4.97    +0.200 / +0.045 0        0     463,256   27,211
   sdi_port_eco-01 t21    whole sign-off  -0.084   -0.09    +0.200 / +0.046 0        0     466,538   not read
   coua_sdi_eco t21       whole sign-off  +0.218   0        +0.260 / +0.064 0        0     454,440   25,174
   sdi_port-10 first      ECO, extracted  -0.115   -0.526   +0.226 / +0.054 0        0     460,745   27,071
   sdi_port-10 chains     ECO, extracted  -0.011   -0.022   +0.183 / +0.035 0        0     460,673   27,032
   sdi_port-10 chains     whole sign-off  +0.026   0        n/a / +0.044    0        0     464,070   n/a
   sdi_port-10 sink       ECO, extracted  -0.170   -0.273   +0.166 / +0.043 0        0     not read  not read
   sdi_port-18 final      ECO, extracted  +0.037   0        +0.166 / +0.043 0        0     460,736   27,034
   sdi_port-18 sign-off   clean build 12  +0.072   0        +0.178 / +0.052 0        0     464,149   27,661
   coua_sdi-21 sign-off   clean build 12  +0.148   0        +0.251 / +0.074 0        0     479,154   26,865
   coua_sdi-22 t16        last ECO stage  +0.12    0        n/a / +0.01     not read 0     not read  not read
   coua_sdi-22 t17        last ECO stage  +0.12    0        n/a / +0.03     not read 0     not read  not read
   coua_sdi-22 t18        last ECO stage  +0.12    0        n/a / +0.05     not read 0     not read  not read
   coua_sdi-22 t19        last ECO stage  +0.12    0        n/a / +0.05     not read 0     not read  not read
   coua_sdi-22 t20        last ECO stage  +0.12    0        n/a / +0.05     not read 0     not read  not read
   sdi_port-19 sign-off   clean build 13  +0.072   0        +0.178 / +0.052 0        0     464,149   27,661
   coua_sdi-23 sign-off   clean build 13  +0.148   0        +0.251 / +0.074 0        0     478,425   26,595
   sdi_port-20            global route    not read not read not read        1,343    n/a   not read  not read
   sdi_port-21 sign-off   clean build 15  +0.082   0        +0.216 / +0.051 0        0     465,091   27,629
   coua_sdi-24 sign-off   clean build 15  +0.145   0        +0.250 / +0.070 0        0     476,703   26,212
   sdi_port-22 sign-off   clean build 16  +0.082   0        +0.216 / +0.051 0        0     465,091   27,629
   coua_sdi-25 sign-off   clean build 16  +0.145   0        +0.250 / +0.070 0        0     475,812   26,165
   ====================== =============== ======== ======== =============== ======== ===== ========= ======

The top's area and cells count the hub and the top-level cells, the four
partitions excluded. Run coua_sdi-01 used a partition view with no timing,
so its slack leaves out every path through a partition. Run coua_sdi-05 used
a partition abstract written for that run from a newer partition placement.
Run coua_sdi-07 used a run-time copy of the partition views with the clocked
stage's pin load and insertion delay, so its figures are estimates. Run
coua_sdi-08 is on the partition's clocked views. Its hold at placement is
read with ideal clocks, which take the partitions' tree delay off their
output arcs, so only the figures after the tree are judged. The sdi_port-05
rows are the flow's own extraction and the sign-off command's run on the
same final database, and sign-off's area and cells count the antenna diodes.
Run sdi_port-06 is the ECO round on a copy of the final database, read with
the flow's own extraction, and sign-off has not been run on it. From run
sdi_port-07 on, the flow's extraction is scaled to each corner as sign-off's
is (capacitance times 1.12 slow and 0.88 fast), and the sign-off row's cell
count is not read. The coua_sdi-10 sign-off row counts the 3,178 antenna
diodes at the partitions' pins in its area and cells, and run coua_sdi-10
and later are on the hub region of 960 um.

2 RTL freeze
============

The RTL is frozen at commit 821272f, the last change to ``rtl/`` (the
filter table set to 8 entries). Every run from sdi_port-03 and coua_sdi-08
on was built from it. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit message, and the runs
after it name the new commit.

3 Sign-off runs
===============

Whole sign-off runs are recorded in ``runs/signoff.csv`` by ``signoff run
... --record``. The table below lists each whole run that decided
something.

.. table:: Whole sign-off runs

   ============ ============= ================================================
   Level        Run           Verdict
   ============ ============= ================================================
   sdi_port     sdi_port-05   SIGNOFF FAIL: slack, electrical, mutants, record
   sdi_port     sdi_port-07   SIGNOFF PASS, 28 checks passed, recorded; again on
                              the GDS restreamed at commit c7fd002
   sdi_port     sdi_port-08   SIGNOFF FAIL: electrical (one pin over its
                              capacitance limit), clocks (port skew 0.510 ns),
                              record; not recorded
   sdi_port     sdi_port-09   SIGNOFF FAIL: record (excepted endpoints against
                              run 07); electrical and clocks pass; not recorded
   coua_sdi     coua_sdi-10   SIGNOFF FAIL: clocks, electrical, record
   coua_sdi     coua_sdi-11   SIGNOFF PASS, 30 checks passed, recorded
   sdi_port     sdi_port-10   SIGNOFF PASS, 29 checks passed, clean build 1
   coua_sdi     coua_sdi-12   SIGNOFF FAIL: electrical (two xb_in pins at
                              0.863 ns of slew), clean build 1
   sdi_port     sdi_port-11   SIGNOFF PASS, 29 checks passed, clean build 2;
                              its top was stopped in global route
   sdi_port     sdi_port-12   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 3; --release passes, 30 checks
   coua_sdi     coua_sdi-13   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 3; --release passes, 31 checks
   sdi_port     sdi_port-13   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 4; --release passes, 30 checks
   coua_sdi     coua_sdi-14   SIGNOFF FAIL: electrical (library SRAM A_DIN[11]
                              at 0.387 ns against 0.38 ns, fast), clean build 4
   sdi_port     sdi_port-14   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 5; --release passes, 30 checks
   coua_sdi     coua_sdi-15   SIGNOFF FAIL: clocks (one register at 151.8 ps
                              against 150 ps, typical), clean build 5
   coua_sdi     coua_sdi-16   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 5 continued from its last ECO stage; its
                              flat timing and pin diode check failed
   coua_sdi     coua_sdi-17   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 5 continued again at commit 39c7e22
   sdi_port     sdi_port-15   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 7; --release passes, 30 checks
   coua_sdi     coua_sdi-18   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 7; --release passes, 31 checks
   sdi_port     sdi_port-16   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 8; --release passes, 30 checks
   coua_sdi     coua_sdi-19   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 8; --release passes, 31 checks
   sdi_port     sdi_port-17   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 9; --release passes, 30 checks
   coua_sdi     coua_sdi-20   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 9; --release passes, 31 checks; every own
                              check passes, ``make signoff`` exits 0
   sdi_port     sdi_port-10   SIGNOFF FAIL: clocks (169 ps of clock slew on one
                              register), record; working folder
   sdi_port     sdi_port-18   SIGNOFF PASS, 28 checks passed, recorded, clean
                              build 12 (release 1.1), lock not applicable;
                              --release passes, 30 checks
   coua_sdi     coua_sdi-21   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 12 (release 1.1); --release passes, 31
                              checks; flat timing's partition contexts and
                              the pin diode check fail, so ``make signoff``
                              exits 1
   sdi_port     sdi_port-19   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 13 (release 1.1); --release passes, 30
                              checks
   coua_sdi     coua_sdi-23   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 13 (release 1.1); --release passes, 31
                              checks; one partition context of flat timing
                              (``u_port0`` ``xb_in``) misses, so ``make
                              signoff`` exits 1
   sdi_port     sdi_port-21   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 15; --release passes, 30 checks
   coua_sdi     coua_sdi-24   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 15; --release passes, 31 checks; every
                              own check passes, ``make signoff`` exits 0
   sdi_port     sdi_port-22   SIGNOFF PASS, 29 checks passed, recorded, clean
                              build 16 (release 1.1); --release passes, 30
                              checks
   coua_sdi     coua_sdi-25   SIGNOFF PASS, 30 checks passed, recorded, clean
                              build 16 (release 1.1); --release passes, 31
                              checks; every own check passes, ``make
                              signoff`` exits 0
   ============ ============= ================================================

The clean builds are runs of ``make signoff`` from a clean checkout, one
command each (``runs/make-signoff.rst``). Runs sdi_port-10 are the
partition of release 1.1 laid out in a working folder
(``runs/sdi_port-10-keep-out-layout.rst``), runs sdi_port-18 and
coua_sdi-21 are clean build 12, the first layout of release 1.1, and runs
sdi_port-19 and coua_sdi-23 are clean build 13, its layout with the last
ECO stage of run coua_sdi-22. Run sdi_port-20 is clean build 14, which
stopped in the partition's route stage, and runs sdi_port-21 and
coua_sdi-24 are clean build 15, the first layout with the partition's
expansion bus hold margin (``runs/sdi_port-20-xb-hold.rst``). Runs
sdi_port-22 and coua_sdi-25 are clean build 16, the layout of release 1.1,
with the clock trim that judges the spread of all four partitions; its
partition database is bit for bit build 15's.
The coua_sdi-22 rows are trials of that
stage on clean build 12's databases, read with the flow's extraction at
the end of the stage (hold through the views at the fast corner), and
``runs/coua_sdi-22-contexts.rst`` gives their flat timing. Runs coua_sdi-16 and
coua_sdi-17 are ``make signoff`` run again in clean build 5's folder after
commits to the last ECO stage, each of which rebuilt the top from that
stage on. Clean build 6, at commit 0bb5bab, passed both sign-offs with
the same databases but carries no run number, since its record went with
its checkout. Runs sdi_port-15 and coua_sdi-18 are clean build 7, whose
databases are bit for bit those of runs sdi_port-14 and coua_sdi-17, and
runs sdi_port-16 and coua_sdi-19 are clean build 8. Runs sdi_port-17 and
coua_sdi-20 are clean build 9, the release build. Clean build 10 repeated
it at a later commit and rebuilt the same databases, so it has no run
number of its own. The release runs and
the hand-off package are recorded in ``runs/release-1.0.rst``.
