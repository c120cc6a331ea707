Release 1.3
===========

Release 1.3 is release 1.2 with two antenna diodes added to the routed partition. Release 1.2 mended three faults of release 1.1 in the RTL and laid out both levels again (``runs/release_1_2.rst``), but the stricter antenna deck (``make antenna-strict``) failed two gates of its GDS. The RTL, the constraints and every stage of the partition up to its last ECO round are unchanged. A new flow stage puts the diodes in, the partition's GDS and views follow from it, and the top was built again on those views.

Cause
-----

The two gates at 235.3 lie inside bank 9's SRAM, at (5867.41, 582.05) and (5867.41, 583.86) um in ``rbn_core``'s coordinates. A net trace from their poly in the partition's GDS (``scripts/antenna_trace.py``) reaches the bank's ``A_ADDR[9]`` pin, on net ``g_bank[9].u_slice/u_bank/addr_q[9]``. The router took that net from the pin along a 138 um Metal3 wire just above the bank's pin row and joined it to its register and driver only through Metal4 and Metal5. The SRAM pin's gate area is 0.20 um2, so the Metal3 wire alone gives a ratio of 140, and the bank's own Metal2 inside the macro brings the sum from Metal1 to Metal3 to 206.9. At the Metal3 step no diode is joined yet. The kit's deck credits the driver's diffusion at every step once any metal joins it, and OpenROAD's checker divided the Metal3 area by the gate area of the whole net (``check_antennas -verbose``: a Metal3 ratio of 10.16), so both passed it. The two gates that stood at 200.1 are the input of ``place19609`` (``sg13g2_buf_2``), at the Metal4 step.

Fix
---

``make antenna-pins`` turns the stricter deck's report into a list of cell pins. It traces each gate that the report names inside the partition, and ``flow/scripts/antenna_pins.tcl`` finds the pin whose shapes the trace reaches on the final database. Run on release 1.2's report, it wrote ``flow/rbn_core/diode_pins.txt`` with two pins::

    Gate at 5867.41 582.05: {g_bank\[9\].u_slice/u_bank/u_sram} {A_ADDR[9]}
    Gate at 4739.95 745.67: place19609 A

The stage ``diodes`` (``flow/backend/diodes.tcl``) runs after the third ECO round. It puts an ``sg13g2_antennanp`` beside each listed pin, outside the macro's outline for a bank pin, legalizes the two cells with every other cell locked (6.9 um at most), and routes the two nets again. OpenROAD's own checker then found one net over its limit in each of two rounds and put a diode on it, and the third round found none. The partition has 47,523 cells, four more than release 1.2. The extraction after the stage reads the same timing as before it::

    5_7_check  Extracted timing of 5_route.odb: setup 0.062 ns, hold 0.029 ns
    5_8_check  Extracted timing of 5_route.odb: setup 0.062 ns, hold 0.029 ns

The ``5_8_check`` extraction of this build was started by hand with the stage's arguments once the stage had ended, and then added to the stage's recipe, so the build's key for the stage is that of the run without it.

How the run went
----------------

The run was made on the development build at ``NUM_CORES=8``, in the order of ``make signoff`` with the partition's sign-off beside the top's build, as for release 1.2. Both sign-off runs wrote their figures with ``--record``. Every stage before ``diodes`` printed ``inputs unchanged``. A clean clone of ``d93f615`` ran ``make signoff NUM_CORES=8`` and ``make handoff`` beside it (Clean clone below).

=============================================== ============= =========
Stage (24 December, UTC)                        Ended         Took
=============================================== ============= =========
``rbn_core`` stage ``diodes``                   03:38         14 min
``rbn_core`` GDS, picture, views                03:45         7 min
``triglav_rbn`` floorplan to GDS                04:00         14 min
``rbn_core`` sign-off (``-j 7``)                04:36         50 min
own layout checks (``antenna-strict`` 40 min)   04:47         47 min
``triglav_rbn`` sign-off (``-j 6``)             05:07         31 min
``flat-timing``, ``ir-levels``,                 05:10         3 min
``flat-crossings-bad``
``make handoff`` (30 items)                     05:13         2 min
=============================================== ============= =========

rbn_core
--------

``signoff run signoff/rbn_core.toml -j 7 --record``: ``SIGNOFF PASS rbn_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``.

=================== ==================================== ====================================
Check               Release 1.2                          Release 1.3
=================== ==================================== ====================================
setup at slow       +0.062 ns                            +0.062 ns (``g_bank[0]`` ``dout[1]``
                                                         to ``g_lane[0].u_lane/tap[49]``)
hold at fast        +0.029 ns                            +0.029 ns (``g_bank[4]``
                                                         ``bist_en_q`` to ``u_bist/state[0]``
                                                         scan input)
worst slew          0.544 of 0.595 ns                    0.544 of 0.595 ns
drc, lvs            no marker (590 rules), 10 of 10;     no marker (590 rules), 10 of 10;
                    1,584,404 instances, 47,997 nets     1,584,401 instances, 47,997 nets
ir                  VDD_SW 0.681%, VSS 0.716%            VDD_SW 0.681%, VSS 0.716%
power               76.69 mW                             76.69 mW
size                47,519 cells, 931,635 um2            47,523 cells, 931,656 um2
antenna (sign-off)  passed                               passed
=================== ==================================== ====================================

Bench, coverage, gate-level runs (24 of 24), mutants (28 of 30, 18 of 20 control) and crossings (10 of 10) passed as in release 1.2.

triglav_rbn
-----------

``signoff run signoff/triglav_rbn.toml -j 6 --record``: ``SIGNOFF OPEN triglav_rbn (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record``.

The two ``tool:`` rows of ``signoff/pending`` were tried again with sign-off 1.6d and failed with the figures of every run since ``runs/clock_balance.rst``: VDD_SW 2.434% at ``u_core`` (2717.73, 892.45) and VSS 1.649% at ``u_core`` (2715.25, 887.94). VDD passed at 0.278%. Sign-off times the partition by its Liberty views, which ``views-core-final`` writes in a session for each corner.

=================== ==================================== ====================================
Check               Release 1.2                          Release 1.3
=================== ==================================== ====================================
setup at slow       +1.802 ns                            +1.483 ns (``m_axis_tready`` to
                                                         ``u_stream/u_output_buffer``)
hold at fast        +0.139 ns in func_on, +0.075 ns in   +0.134 ns in func_on (``u_stream``
                    scan_shift                           bypass register scan input), +0.108 ns
                                                         in scan_shift (``u_core/scan_out[6]``
                                                         to ``scan_out[8]``)
drc, lvs            no marker (862 rules), 10 of 10;     no marker (862 rules), 10 of 10;
                    117,413 instances, 5,144 nets        117,031 instances, 5,206 nets
power               82.81 mW                             83.25 mW
size                5,147 cells, 84,620 um2              5,210 cells, 86,293 um2
port skew           0.038 ns                             0.040 ns
=================== ==================================== ====================================

The top's flow ran again from its floorplan, since the partition's views changed, and it gave a different placement and tree: 63 more cells and 0.44 mW more.

Own checks
----------

=================== ====================================================================================
Check               Result on the release build
=================== ====================================================================================
scan-flush          PASS, 8 core chains (954 to 977 flops) and 10 top chains, ``pwr_sw_req`` held at 1
                    and both core resets released through 1,041 shifts
power-sim           PASS at every step, ``hresetn`` with the domain on among them; 27,475 control
                    output samples, 6,095 clamp samples with the supply off; the view equals the
                    reference model in all 1,536 beats
check-layout        PASS: utilization 52.11%, 0 of 561 pins off their edge, 128 of 128 outputs clamped
flat-crossings      PASS: 5 passed, 2 apart, 69 within one level
flat-crossings-bad  failed as it must
antenna-strict      PASS: no gate over the metal limit of 200, no marker of another rule
                    (release 1.2: two gates at 235.3, two at 200.1)
flat-timing         PASS in every mode: setup +0.062 ns at slow, hold +0.029 ns at fast
ir-levels           PASS: VDD 0.278%, VSS 0.204%, VDD_SW 0 in the top's own metal
=================== ====================================================================================

``antenna-strict-bad`` raised the values of the run's own report until now, and the report of this build has no marker to raise. It now reads release 1.2's report, kept as ``tests/cases/antenna_release_1_2.lyrdb``, which fails with two gates, and that report raised by a quarter, which fails with four.

The bad cases of the own checks were run on this build after the hand-off, and each failed its check as it must: ``power-sim-bad`` (53 s), ``check-layout-bad`` (132 s), ``flat-timing-bad`` (53 s), ``ir-levels-bad`` (17 s), ``views-top-bad``, ``handoff-bad`` (151 s), ``antenna-strict-bad``, ``check-floorplan-bad`` and ``scan-flush-bad`` (123 s, with ``TOP_CHAINS`` set to the top's ``scan_chains.rpt``).

Clean clone
-----------

A clean clone of ``d93f615`` with an empty build folder ran ``make signoff NUM_CORES=8`` from 03:58 to 07:59 and then ``make handoff`` (2 min), at low priority beside the run above and CI. It built both levels from synthesis, and its partition took the two diodes from the list (``Listed pins: 2, diodes to add: 2``).

- Every figure of both sign-off runs equals the development build's, but the RTL simulation's time. The flow's check extractions read the same slack (``5_7_check`` and ``5_8_check``: setup 0.062 ns, hold 0.029 ns).
- ``rbn_core`` ended in SIGNOFF PASS (29 passed, its record check among them).
- ``triglav_rbn`` ended in SIGNOFF FAIL on its record check alone, besides the two ``tool:`` rows: ``setup_slack_ns`` 1.4829 against the 1.8023 of release 1.2 in the clone's ``runs/signoff.csv`` (within 0.222). The release run wrote the new figure with ``--record`` after ``d93f615``, so ``make signoff`` exited with status 2 here.
- The own checks passed as on the development build, the stricter antenna deck with no gate over the limit.
- Of the 30 hand-off items, 22 are byte for byte the development build's. The two GDS files differ only in the dates of their library and cell records, and the six SPEF files only in their ``*DATE`` line.

What failed or went unchecked
-----------------------------

- The top is not signed off while its two ``tool:`` drop rows stand.
- The clean clone's top run failed its record check against release 1.2's recorded setup slack, as above.
- CI: ``.ci/run`` on a clean clone of ``ce6259f`` with an empty HOME passed, 15 passed and 0 failed, in 16 minutes beside the clean clone's sign-off.
- The list of diode pins comes from a layout without the diodes. A change upstream of the stage that moves those nets can leave a listed diode where it is not needed, or a new gate over the limit, which only ``make antenna-strict`` on the new GDS shows.
