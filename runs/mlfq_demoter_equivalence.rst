Block equivalence after a clean rebuild
=======================================

A rebuild of the block from a clean checkout (``make final-mlfq_demoter`` and its ECO round,
6 threads, commit e81cf8d) gave a final netlist that the equivalence checker and sign-off's
``equiv`` and ``rtl`` checks found different from the RTL at one macro input,
``u_histogram.g_class[3].g_bank[1].u_sram.u_macro/wd_in[29]``. The layout of the session
before it, built by the same scripts with one more ECO round, had been proven equal.

Where it broke
--------------

The netlist of each step of that build was checked against the RTL in turn. The placed
netlist (``3_place``) was equal and the one after the clock tree (``4_1_cts``) was not, so
the fault lay in the clock tree stage, whose own scripts also reorder the scan chains.

The fan-in cone of the failing pin was then written out from both databases, through
buffers, down to registers, ports and macros. The two cones differ in one leaf, the first
input of the NOR2 gate that gates the write data::

    3_place   AO32x1(A1=NOR2x1(A=u_histogram.g_class[3].g_bank[1].increment$_SDFF_PP0_/QN, ...
    4_1_cts   AO32x1(A1=NOR2x1(A=u_epoch_scan.running_sum[158]$_DFF_P_/QN, ...

The path from each core_clk chain's ``scan_out`` port back to its last flop shows why.
Chain 37 ended on the histogram's ``increment`` flop, whose QN net drove a buffer of
placement repair, ``load_slew2536``, which fed both the chain's way to its port and that
NOR2 gate::

    TAIL 37: rebuffer2624(1+1) <- load_slew2538(2+0) <- load_slew2537(2+0) <- load_slew2536(3+0) <- ...increment$_SDFF_PP0_(5+0)

(The figures in parentheses count the pins and ports on each net.) The reorder after the
tree took every buffer on the last flop's QN net that led to the port and moved it to the
chain's new last flop, here ``running_sum[158]``, and the NOR2 gate went with it. In scan
shift nothing changes, but in functional mode a histogram write-data bit took the wrong
register. Whether a shared buffer stands at a chain's end depends on placement, which is
why one build failed and the other passed.

Fix
---

The reorder now walks back from each ``scan_out`` port only through buffers whose output
serves that one pin, and moves the first pin above them. A buffer that repair shared with
functional loads stays with the flop that drives it (commit 1ac45f4). The partition's
reorder takes its chain ends off dedicated port buffers, and so was never exposed.

============================================  ===========  ===========
Netlist                                       Before fix   After fix
============================================  ===========  ===========
placed (``3_place``)                          equal        equal
clock tree (``4_cts``)                        different    equal
============================================  ===========  ===========

The check after the fix ran on a fresh rebuild from synthesis to the clock tree at 6 threads
with the fixed script, and ended in ``Verdict: EQUIVALENT (exit 0)``. The routed and final
netlists of the later builds are checked by CI's ``equiv-demoter`` step and by sign-off.
