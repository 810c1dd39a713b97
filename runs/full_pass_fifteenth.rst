..
   -----------------------------------------------------------------------------
   full_pass_fifteenth.rst : run R34, both revisions rebuilt from R33's flow
   -----------------------------------------------------------------------------

=====================================================================
Run R34: both revisions rebuilt from an empty build folder
=====================================================================

Run R33's databases were lost with the machine that held them
(``runs/full_pass_fourteenth.rst``, section 7). Run R34 builds both
revisions again from an empty build folder, in one clone of commit e6f99c3,
whose flow and RTL are those of R33 (commit 2238a8b; the only change since
is in comments of ``flow/eco_antennas.tcl`` and ``flow/post_grt.tcl``).
Synthesis ran once, from 19:34 UTC, 30 December, and took about 2.5 minutes;
from 19:37 UTC the base revision runs on seven threads (cores 0 to 6) and
the deep revision on eight (cores 7 to 14), each to its final layout
(``make -f flow/flow.mk flow-final``).
