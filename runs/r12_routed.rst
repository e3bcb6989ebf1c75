r12: the tracker fix through routing
====================================

Run r12 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of bb5ba24, the first build with the tracker release fix (g01) and
the spare groups held FIRM in the tree stage. It reached the closing round
and was stopped there when its machine was shut down, so it gave no final
database and no GDS. The stage reports and one sign-off run on the routed
database are all that it left, and they set the fix of run r13.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 65,347 cells (Yosys count)
   * - placement
     - 48.5% utilization
   * - clock tree
     - 45 registers moved from branch nets to leaf nets; setup -0.600 ns
       before repair and -0.055 ns after, hold +0.039 ns, 954 hold
       buffers, 348 more in mode shift, 53.5% utilization
   * - global route
     - 3,722 memory pin diodes, 213 repair buffers in 118 nets, no
       overflow, 6.77 m of wire, setup -0.118 ns, hold +0.030 ns
   * - detailed route
     - 0 violations after 20,077 in the first pass, one antenna round (21
       nets), 626,946 vias, 2 h 10 min

Sign-off on the routed database
-------------------------------

Sign-off ran slack, electrical and clocks on ``5_3_route.odb`` in a folder
of its own. Clocks passed, hold passed in every mode and corner (+0.016 ns,
shift included) and fanout passed. Setup missed by 0.252 ns at the slow
corner in func and bist, on 14 endpoints, all reads of a history memory:
``u_hist2`` ``A_DOUT[0]`` to its capture register, 6.79 ns of clock to
output and four wire buffers (0.96 ns). The memory's clock reached its pin
at 3.70 ns, while the capture register's clock arrived at 3.11 ns, so the
read lost 0.6 ns to the tree. At the placement estimate the memory clocks
had been level with their capture registers, which puts the difference on
the routed wires between each memory's branch net and its clock buffer.

Slew missed at 80 pins at the slow corner, 32 of them board-side (the
output ports and their bond pads) and about 48 core pins between 1.00 and
1.61 ns (memory pin diodes, scan data inputs and the ``scan_in`` pad
outputs). Capacitance missed at ``u_xform_b`` ``A_DOUT[4]`` (68.3 fF
against 64) and, in mode shift, at ``u_pad_scan_in7/p2c`` (525 fF against
511.9).

What followed
-------------

The tree stage now moves each memory's clock buffer up its branch until
the estimated memory clock leads the mean clock of its capture registers by
0.5 ns (run r13). The closing round, which would have repaired the rest on
extracted wires, did not finish, and none of r12's figures after routing
exist.
