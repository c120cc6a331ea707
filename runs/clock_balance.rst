Top clock tree balanced to the partition
========================================

Flat timing on the build of ``runs/top_join.rst`` put the shell's ``core_clk`` registers 0.81 ns and its ``tck`` registers 0.85 ns behind the partition's mean arrival at slow (0.46 and 0.33 ns at fast). We added the clock figures to flat timing (``scripts/clock_trees.tcl``), traced the gap to the top's clock tree step and rebuilt the top twice on the same partition. The partition's database, GDS and whole run are those of ``runs/clean_rebuild.rst``, and the RTL is that of ``72a23d9``. Both builds ran at ``NUM_CORES=8`` in a copy of the build folder of ``runs/top_join.rst``.

Cause
-----

The tree builder sees the partition as a macro sink whose views give its earliest and latest sink. It inserted 53 delay buffers (``sg13g2_buf_16``) on the shell's ``core_clk`` branch and 38 on its ``tck`` branch, and so balanced the shell's registers to the partition's latest sink, a bank's late branch. The port budgets of both levels count from the mean arrival, so the shell ran late against every budget that meets it at the boundary. The flow then repaired hold at the stream, 1687 and scan inputs against -0.5 ns for flat timing, and the top's worst setup path carried six hold cells (3.82 ns at slow).

The second cause showed once the first was fixed. The shell's clock gate (``sg13g2_slgcp_1``, the kit's only size) drove the partition's clock pin, 0.15 pF, at a slew of 1.09 ns at slow:

::

     2    0.172    1.085    0.789   12.208 ^ u_core_clock_gate/u_icg/GCLK (sg13g2_slgcp_1)
     1    0.120    0.104    0.438   12.646 ^ u_core/wire22733/X (sg13g2_buf_16)

The partition's views are written with an ideal edge at that pin. In the block its tree therefore ran 0.23 ns later at slow than its views said (4.262 against 4.034 ns from the pin), and the first rebuild, balanced in the views' terms, left the shell 0.17 ns ahead at slow.

Fix
---

- ``flow/scripts/core_latency.tcl`` writes the partition's mean clock arrival at each corner beside its views (``rbn_core_slow_latency.txt``: ``core_clk`` 4.034 ns, ``tck`` 2.829 ns), with the constraints and extraction of each view.
- ``flow/backend/partition_latency.tcl``, the top's step after the tree, puts a ``sg13g2_buf_16`` beside the clock gate to drive the partition's pin, then takes delay buffers off each shell branch until the shell's mean arrival at slow is within 0.05 ns of the partition's, and then runs the repair as before.
- The flow's minimum input delay for flat timing went from -0.5 to -0.2 ns (``constraints/triglav_rbn.sdc``, flow mode only).

The first build (``f15efdc``) had the trim without the buffer: 10 delay buffers came off ``core_clk`` and 9 off ``tck``. The final build (``7326d01``) had both: 15 and 9.

::

    core_clk: shell mean 4.843 ns, partition mean 4.802 ns, 38 delay buffers left
    core_clk: 15 delay buffers removed
    tck: shell mean 3.216 ns, partition mean 3.248 ns, 29 delay buffers left
    tck: 9 delay buffers removed

The repair after the tree then added 173 cells, against 152 on the build of ``runs/top_join.rst``. The ECO took two rounds, with 3 hold buffers and then 1, so one net buffered in the second round is judged by sign-off alone. The tree step to GDS took 20 minutes.

Before and after
----------------

The first build's whole run was stopped after its timing checks, when the gate's slew was found, so its DRC, LVS and mutants were not run.

========================================== ============== ================ ================
Figure                                     ``top_join``   trim only        final
========================================== ============== ================ ================
Delay buffers, ``core_clk`` / ``tck``      53 / 38        43 / 29          38 / 29
Shell ``core_clk`` mean, slow / fast (ns)  6.297 / 2.818  5.324 / 2.380    4.849 / 2.165
Gap on ``core_clk``, slow / fast (ns)      +0.809/+0.456  -0.167/+0.017    +0.056/-0.015
Gap on ``tck``, slow / fast (ns)           +0.854/+0.327  -0.011/-0.061    -0.010/-0.061
Top setup at slow (ns)                     +0.136         +1.439           +1.569
Top hold at fast (ns)                      +0.034         +0.063           +0.126
Flat setup at slow / hold at fast (ns)     +0.062/+0.029  +0.062/+0.029    +0.062/+0.029
Flat hold out of the core, shift, slow     +0.768         +0.009           +0.664
Top cells (``check-layout``)               5,682          5,345            5,308
Top cell area (um2)                        94,106         88,018           87,352
Utilization                                52.13%         52.09%           52.08%
Power with the partition (mW)              83.07          not run          82.76
========================================== ============== ================ ================

The gap is the shell's mean arrival less the partition's, flat, on sign-off's extraction (``make flat-timing``). The first build's thin flat hold was the ``scan_out[7]`` port in scan shift, whose budget counts from the flat mean, then 0.17 ns after the shell's. Top slack is sign-off's for the final build and that of the stopped run's reports for the first.

Whole run of the top
--------------------

``signoff run signoff/triglav_rbn.toml -j 6 --record`` on the final build took 48 minutes and ended ``SIGNOFF OPEN triglav_rbn (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record``. Its figures replace the top's in ``runs/signoff.csv``.

=================== ==============================================================
Check               triglav_rbn
=================== ==============================================================
drc                 pass; 862 KLayout rules, no marker
lvs                 10 of 10; 116,859 instances, 5,304 nets and 291 ports, with
                    ``rbn_core`` a black box that its own run passed
slack               78 of 78; setup at slow +1.569 ns (``m_axis_tready`` into the
                    output skid buffer); hold at fast +0.126 ns (``ahb_hwdata[7]``
                    into ``u_ahb/timeout[7]``)
electrical, clocks  37 of 37, 44 of 44; port skew at most 36 ps
levels, goals       pass; 0.9814 samples a cycle, die 13,354,890 um2
mutants             28 of 30, 16 of 20 (4 more proved equivalent)
power               82.76 mW with the partition
ir                  open: VDD_SW 2.43% and VSS 1.64% at ``u_core`` under the two
                    ``tool:`` rows; VDD 0.26% (at most 0.4%)
=================== ==============================================================

Own checks
----------

On the final build:

=================== ====================================================================================
Check               Result
=================== ====================================================================================
``check-layout``    PASS utilization 52.08%, pins 0 of 561 off their edge, clamps 128 of 128
``scan-flush``      PASS 8,286 flops, 1,041 shifts; the shell holds ``pwr_sw_req`` and both core resets
``power-sim``       PASS, the bypass and the first view (1,536 beats) equal the reference model
``flat-timing``     PASS in every mode: setup +0.062 ns at slow, hold +0.029 ns at fast, no pin over
                    Liberty's capacitance, slew or fanout limits; clock figures in the Specification,
                    section Clock trees
``ir-levels``       PASS top VDD 0.262%, VSS 0.217%, VDD_SW 0 (at most 0.4%); ``ir-levels-bad`` fails
                    VDD (1.308%) and VSS (1.083%)
``antenna-strict``  PASS four gates over 200 inside the partition, 202.1 and 200.3, none over 220;
                    ``antenna-strict-bad`` fails them at 250.4 to 252.7
=================== ====================================================================================

Not checked
-----------

- The typical corner's clock figures: flat timing runs slow and fast.
- The first build's DRC, LVS, mutants and ``antenna-strict``.
- Whether a driver of the partition's clock pin stronger than ``sg13g2_buf_16`` would bring the block's arrival closer still to the views'. The remaining difference is 0.002 ns at slow (4.036 against 4.034 ns).
