First clock tree and global route of rbn_core
=============================================

We took the placed ``rbn_core`` through the clock tree and global routing with the backend flow (``make -f flow/backend.mk cts-core grt-core``, 8 threads). Detailed routing was started and stopped unfinished, so there is no routed database, GDS or final view yet.

============ ========== ======================= =========== =========== ============ =============================
Stage        Time       Setup slow (WNS / TNS)  Hold slow   Hold fast   Hold buffers Other
============ ========== ======================= =========== =========== ============ =============================
Placement               -0.216 / -0.993         n/a         n/a                      register bus bound only
Clock tree   356 s      +0.04 / 0.000           +0.05       +0.05       2,240        placement parasitics
Global route 594 s      +0.17 / 0.000           +0.03       -0.003      282 more     overflow 0, antennas 0
============ ========== ======================= =========== =========== ============ =============================

Clock tree
----------

Each bank's 221 interface registers get a root buffer of their own before the tree, and so do the SRAM's clock pins, so that the tree builder gives each group its own subtree. After the tree, delay cells go ahead of the register subtree until its earliest register is about 0.8 ns after ``A_CLK`` (review finding R8). Eight banks came out at 0.75 to 0.81 ns, and four overshot to 0.86 to 1.06 ns. The main register tree has 4,302 sinks and a depth of 27 to 28.

::

    [INFO RSZ-0046] Found 2264 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2240 hold buffers.

The late branch did not remove the hold buffers that the plan expected it to save. Most of them now sit on the data and scan data pins of the late registers themselves (BIST, write data, address and the read data's scan path), which are launched early and captured late. 2,522 hold buffers in all, against the plan's estimate of about 3,300 without the branch. Finding R8 needs another look: a smaller offset, or the read data registers off the branch, are the next things to try. Only the slow arrivals were measured for the offset.

Global route
------------

::

    Total          3943362        603729           15.31%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5375448 um

Antenna repair took the violations from 400 to 0 (183 diodes, 444 jumpers). The worst setup path at slow is a bank 1 read register to the lane's tap register (+0.17 ns), and the worst hold at fast a row buffer to the packer's output register (-0.003 ns).

Detailed route
--------------

The 0th iteration left 14,105 violations (Metal2 spacing 2,418, Metal2 shorts 1,483, Metal3 shorts 1,174, Metal5 shorts 626) in 7 min 53 s. The 1st iteration was at 7,590 at 70% when the run was stopped, so it looked to be converging.
