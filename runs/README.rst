Runs
====

``runs.csv`` lists every flow run that decided something, with the stage it
reached and its main figures. Each run has a short record here with the tool's
own lines, the diagnosis and what followed. Slack is in ns at the slow corner
in mode func unless a record says otherwise, and area is the standard-cell
area in mm2. The threads column gives the flow's thread count where the run's
record names it; results repeat exactly only at the same count, so runs at
different counts are not compared cell for cell.


Status before release 1.0
-------------------------

The README's status as it stood at commit 65d1197, after run r19:

The design is **not signed off**. One ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on the flow of that commit, run r19, rebuilt both
databases from an empty build folder and ran both sign-off configurations
whole: ``SIGNOFF OPEN guillemot (not signed off): 28 passed; open:
electrical`` and ``SIGNOFF OPEN guillemot_eco (not signed off): 29 passed;
open: electrical``. The one open item in each is a sign-off limitation on
the board-side pins of the output pads, listed in ``signoff/pending`` (see
the README, section Sign-off); while it stands, neither configuration can pass and release 1.0
cannot be made.

The figures of that page came from these runs:

- r19 (checkout of commit 1362209, whose flow, constraints and checks are
  those of 65d1197, runs/r19_rebuild_signoff): ``make`` rebuilt both databases
  from an empty build folder at 8 threads in 1 h 38 min, with a final
  database equal to r15's byte for byte, then ``make signoff`` ran the base
  sign-off, every own check with its bad input, the ECO's sign-off and the
  ECO's own checks in 2 h 45 min. DRC (with fill and seal ring, no waiver)
  and LVS pass on both GDS; every own check passed and failed on its bad
  input. ``runs/signoff.csv`` holds the figures of both configurations from
  this one run.
- r17 (commit 132972e, runs/r17_closing_time): the closing round on the
  machine of runs r13 to r18, 44.2 minutes on an idle machine.
- n02 (runs/n02_netlist_runs): the hand-off views of the base and the ECO,
  and the bench and memory BIST runs on the final netlists of r15 (whose base
  database r19 rebuilt byte for byte): every run passes (12 bench runs each, the memory BIST clean
  and with a stuck bit).

The picture is the r15 layout, which r19 rebuilt unchanged.

Closed since the last page: DRC of the ECO's GDS, the ECO's sign-off as
one whole run, and both databases rebuilt by ``make`` from an empty build
folder, equal to r15's (r19). Open: the board-side slew rows (a sign-off
limitation), and with them SIGNOFF PASS and release 1.0,
which needs ``signoff/pending`` empty; the scan chain heads, which stand
2.3 mm from their scan-in pads, because each band's chain order starts at
the band's west end wherever the pad is (``flow/scan_stitch.tcl``; a fix
reruns the flow from global placement, and was not made). The closing
round's time depends on the machine: 16.4 minutes in r19, 44.2 on the
slower machine of r17.

Logic changes after the RTL freeze
----------------------------------

Three logic changes came after the freeze, each with a report or a failing
test as its reason, and each rebuilds the design from synthesis. The search hit stage
holds only the group number of a pending start, because the rtl check of
run r09 found eight ``hit_start`` registers whose netlist differs from the RTL
from a random start. Every memory collar keeps its own BIST operation and
check registers, because synthesis had merged them into one set whose nets
ran to all 13 macros and broke the BIST pins' slew limit (910 pins in run
r10). A tracker is released by its band's reset or enable only while it is
busy, because the gate-level bench of run r11 showed that a free tracker
whose last packet was in a band that is now off dropped the next hit
allocated to it (runs/g01). The floorplan keeps the frozen core side and
reports the side that the new netlist would ask for.
