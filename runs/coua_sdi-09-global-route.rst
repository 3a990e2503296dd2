.. ==========================================================================
.. coua_sdi-09-global-route.rst  Hub gaps, partition diodes and global route
.. ==========================================================================

=====================================
coua_sdi run 09: global route
=====================================

1 Run
=====

The top was built again from its floorplan on the partition's routed views,
which the partition's ECO round rewrote at 12:01 (each corner in a session
of its own, capacitance scaled by 1.12 slow and 0.88 fast). The stages were
``make coua_sdi-place``, ``make coua_sdi-clock`` and the new
``make coua_sdi-grt``, with OpenROAD on 6 threads on cores 6 to 11. The
global route stage is new. It repairs on a first global route, balances
the clock again on it, adds the partitions' antenna diodes and routes the
changes, and it stops where any overflow remains.

2 Cause and fix
===============

2.1 Overflow beside the lower library bank
------------------------------------------

Run 08 left 245 overflows after the tree, all in the gaps beside the lower
library bank and over its east end (x 2000 to 2970 um, y 850 to 1000 um).
On run 08's clocked database 294 nets join a pin above the lower bank's
bottom edge (y 882 um) in the hub to one below it, and every one of them
runs down a gap beside the SRAMs, since the SRAMs leave no vertical layer
free. Taking each net down the gap nearer its pins gives:

.. table:: Nets down the gaps beside the library SRAMs, run 08

   ========== ====== ===================================== ===============
   Gap        Nets   Of them link pins of the partitions   Vertical tracks
   ========== ====== ===================================== ===============
   West       175    58 (``u_port1/lk_e_dn_i``)            about 120
   East       119    23 (``u_port2/lk_w_dn_o``)            about 120
   ========== ====== ===================================== ===============

A 48-um gap has 100 tracks on Metal2 and on Metal4, of which the layer
adjustments leave 35 and 85. The west gap also takes the down bundle that
``u_port1`` receives beside the lower bank (y 921 to 1071 um). The hub
region is therefore 960 um wide, so that each gap is 88 um wide, with about
220 vertical tracks against 175 nets in the west gap. The outline grows to
5082.24 x 1199.94 um (aspect 4.24).

2.2 Balance on the routed views
-------------------------------

The routed view gives the clock pin a shortest tree path of 0.36 ns, which is
the partition's early SRAM branch, and a longest of 1.98 ns. The clock stage
balanced on the mean of the four values (1.18 ns), so the partitions'
registers stood about 0.8 ns after the hub's. Hold repair then put 411
buffers mostly on ``xb_in`` and the feedthroughs in the west margin, and the
tree's global route overflowed 736 times there. The stage now balances on
the longest path, rise and fall (2.077 ns in the current view)::

   partition insertion delay 2.077 ns (slow view, longest tree path)

2.3 Partition diodes
--------------------

A diode now stands beside every partition input and every gate that a
partition drives. The first attempt placed 3,604 of them, and global route
overflowed 722 times in the east margin. Three causes were found there, in
this order:

* Diodes placed on the port buffers, which stand at the die edge, were
  legalized up to 84 um away. A gate within 30 um of the partition pin now
  gets its diode in front of the pin (711 overflows).
* 195 of the east margin's inputs are the unused link and feedthrough
  inputs of ``u_port3``, each tied by its own tie cell, whose output
  diffusion already protects the net on Metal1. Tied inputs get no diode,
  which leaves 3,091 (681 overflows).
* The repair on global routes put 168 hold cells (``sg13g2_dlygate4sd3_1``)
  on ``xb_out`` into the same margin, beside 234 port buffers, 195 tie cells
  and 232 diodes. ``xb_out`` met hold by 0.04 ns at the clock stage. The
  partitions' registers are now clocked 0.4 ns after the hub's, which the
  inputs from top pins into the partitions also need for setup (below).

With the diodes legalized among the other cells, the hub's registers moved
up to 78 um, so every other cell is locked while the diodes are legalized.

2.4 Routing the changes
-----------------------

The first global route was repaired and the design was then routed again
from scratch. That route took other ways out of the SRAMs' pin channel and
lost what the repair had mended, for example a repair buffer in the pin
channel driving 0.42 pF (1.6 ns)::

   1    0.422    2.631    1.600    9.018 ^ place4071/X (sg13g2_buf_1)
                                  -1.368   slack (VIOLATED)

Every change after the first route is now routed incrementally.

2.5 Hub tree on global routes
-----------------------------

On global routes the hub's tree reads about 0.26 ns slower than on the
placement estimate, while the trunk to the partitions barely moves, so the
skew of 0.4 ns shrank and ``u_port0/xb_in[13]`` missed setup by 0.36 ns.
The stage keeps the clock stage's insertion delay and skew on the database
and puts delay buffers in front of the trunk's root until the skew holds
again::

   on global routes the partitions' registers stand 0.257 ns before their skew
   2 route pads, the partitions' registers -0.020 ns before their skew

``xb_in[13]`` has the partition's largest setup on its pin (0.615 ns
against -0.5 ns for most bits), so the 0.3 ns between the top's input budget
of 3.7 ns and the partition's 4.0 ns barely covers it.

3 Figures
=========

The table compares run 08 with this run's clock and global route stages.
Timing is at the slow corner unless stated, with placement's estimate for
the clock stage and global routes for the global route stage.

.. table:: Before and after

   ============================== ============= ============= =============
   Figure                         Run 08, tree  Run 09, tree  Run 09,
                                                              global route
   ============================== ============= ============= =============
   Partition views                clocked       routed        routed
   Hub region width (um)          880           960           960
   Global route overflow          245           0             0
   Setup WNS / TNS (ns)           0.054 / 0     0.084 / 0     0.083 / 0
   Setup WNS, fast (ns)           1.203         1.214         1.277
   Hold WNS, slow / fast (ns)     0.159 / 0.030 0.076 / 0.030 0.171 / 0.035
   Hold buffers                   87            32            21 more
   Partition diodes               none          none          3,091
   Cells at the top               21,204        21,199        21,249
   Cell area (um2)                428,585       427,130       427,915
   ============================== ============= ============= =============

Cells and area leave out the diodes. The global route of the final stage::

   Metal2          101017         41952           41.53%             0 /  0 /  0
   Metal3          192129         72215           37.59%             0 /  0 /  0
   Metal4          247702         35126           14.18%             0 /  0 /  0
   Metal5          324983         61913           19.05%             0 /  0 /  0
   Total           865831        211206           24.39%             0 /  0 /  0

The worst setup endpoints at global route::

   u_port0/xb_in[13] (sdi_port)            7.59    7.51    0.08 (MET)
   u_hub.u_bridge.ack_rdata[25]$_DFF_P_/D  9.33    9.23    0.09 (MET)

4 Not checked
=============

The diodes beside the partitions are placed by rule and are not judged by
any check here, since the partition's abstract has no antenna figures. The
gaps' usage per layer was not read after the change, only the total
overflow. The skew of 0.4 ns was chosen from the slacks of one run and was
not swept.
