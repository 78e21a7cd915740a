Grade 1066.7 MHz: the base grade's routed design at 937.5 ps
=============================================================

Before the first run of the 1066.7 MHz grade we timed the routed databases of release 1.2 (slice S13, top T21) at the
grade's period, to see which units fail, how many cells lie on their paths and whether SLVT alone can close them.
``flow/scripts/grade_paths.tcl`` reads a level's ``6_final.odb`` and SPEF with the slow corner's libraries and the
grade's constraints in ``func``, takes the worst path to every failing endpoint and counts its cells in the unit of the
endpoint, since synthesis leaves most cells without their module's name. It then swaps every one of those cells to its
SLVT twin and times the design again. It was run in each level's grade flow environment, for example::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/tiler_slice_1067/config.mk WORK_HOME=WORK run \
      RUN_SCRIPT=$PWD/flow/scripts/grade_paths.tcl GRADE_PATHS_RESULTS=<S13 results> GRADE_PATHS_SWAP=1

The top was timed with S13's timing views, which hold delays only, so the period does not enter them.

The same script with the base grade's budgets read S13 at +17.07 ps, the figure of its sign-off, which shows that the
constraints now taking their numbers from ``constraints/budgets_base.tcl`` time the base as before.

Slice (S13 at 937.5 ps)
-----------------------

::

    grade_paths as built: 396 failing endpoints, WNS -112.1 ps, TNS -19268.0 ps, 2033 cells on their worst paths (8.1 % of 25028 logic cells)
    grade_paths: 2033 cells swapped to SLVT (8.1 % of logic cells)
    grade_paths with SLVT: 17 failing endpoints, WNS -17.6 ps, TNS -74.1 ps, 182 cells on their worst paths (0.7 % of 25028 logic cells)

==============  =========  ========  ==========  =====  =======================
Unit            Endpoints  WNS (ps)  TNS (ps)    Cells  After the SLVT swap
==============  =========  ========  ==========  =====  =======================
``u_coverage``  265        -112.1    -12,586.7   1,644  17 endpoints, -17.6 ps
``u_append``    101        -99.8     -5,140.4    282    met
``u_entries``   27         -75.0     -1,463.9    94     met
``u_lanes``     3          -30.7     -77.0       13     met
==============  =========  ========  ==========  =====  =======================

The coverage unit's adders fail worst. Their paths start at a setup-slot select flop that drives 41 pins and then a
buffer with 55, and end in the plane's edge sums after a chain of XNOR and MAJ cells. After the swap the remaining 17
endpoints are still these sums behind the same slot-select fan-out, which is a sizing and buffering job for repair
rather than a reason to change the RTL. The append pipeline (the forwarding loop) and the entry banks'
address paths (the readout's pointer chase) close with SLVT alone.

Top (T21 at 937.5 ps)
---------------------

::

    grade_paths as built: 1340 failing endpoints, WNS -112.5 ps, TNS -46511.6 ps, 4135 cells on their worst paths (12.8 % of 32253 logic cells)
    grade_paths: 4135 cells swapped to SLVT (12.8 % of logic cells)
    grade_paths with SLVT: 10 failing endpoints, WNS -25.9 ps, TNS -114.1 ps, 121 cells on their worst paths (0.4 % of 32253 logic cells)

==================  =========  ========  ==========  =====  =======================
Unit                Endpoints  WNS (ps)  TNS (ps)    Cells  After the SLVT swap
==================  =========  ========  ==========  =====  =======================
``u_walker``        916        -96.5     -32,089.4   2,344  met
``u_prepare``       180        -112.5    -9,563.7    1,284  10 endpoints, -25.9 ps
``u_flit_control``  167        -56.9     -3,593.1    357    met
``u_east_column``   71         -40.7     -1,098.7    105    met
``u_buffer``        4          -45.5     -128.7      24     met
``u_input``         1          -37.6     -37.6       6      met
``u_counters``      1          -0.3      -0.3        15     met
==================  =========  ========  ==========  =====  =======================

The prepare stage's candidate corners are left. Their worst path launches 69 ps later than it captures (clock
arrival 528.7 ps against 459.7 ps), so the top's tree costs more there than the logic, and the grade's tree and repair
steps must look at that skew first.

Outcome
-------

SLVT on the cells of the failing paths alone brings both levels within 26 ps, with 8.1% of the slice's cells and 12.8%
of the top's, both well under the 28% limit. These counts are upper bounds, because every cell on a failing path was
swapped, while setup repair picks the cells that gain most and also sizes and buffers. No hard path (forwarding loop,
pointer chase, setup broadcast, chain and lane ports) needs an RTL change on this evidence, so the grade starts from the
released RTL with SLVT free for setup repair only.

Not done here: hold was not timed, and the swap ignores the wire and slew changes that a real repair brings.
