route-7: multiplier regions and the pad branch, judged at global route
=======================================================================

A run of the base flow (variant ``r7``, 8 threads) to global routing, to
judge the restructured complex multiplier of commit 3eef151 (radix-4 Booth
digits, a carry-save tree in the first stage, one adder in the second) with
the placement and tree changes before detailed routing. Its RTL lacks the
sequencer change of commit 1a84778, so it is not a candidate for sign-off;
its detailed routing was stopped once route-8 (the whole run from a clean
clone) had caught up with it.

Placement
---------

Route-6's placed datapath (drawn by ``flow/datapath_image.tcl`` on its
3_place.odb, not committed) had unit 0's stage-one registers from y 1,047
to 1,769 um, on both sides of bank 3 (y 1,504 to 1,641 um), and unit 1's
from x 420 to 1,003 um; each unit's 8,500 logic cells spread over about
550 x 700 um. The cause was room: the channel between the bank rows is
1,486 x 343 um, about 510,000 um2, and the two multipliers alone took
220,000 um2 of cells, which at the placement density of 0.65 needs 340,000.
The placer pushed unit 0 half under bank 3.

The fix gives each unit a region for global placement (commit ab91038)::

   cmul 0: 7282 cells, 82818 um2, region 1694.2 to 2133.1 um by 1641.4 to 1984.5 um
   cmul 1: 7267 cells, 82689 um2, region 362.9 to 801.1 um by 1641.4 to 1984.5 um
   [INFO GPL-0032] ---- Initialize Region: cmul0_group
   [INFO GPL-0032] ---- Initialize Region: cmul1_group

A first try put the cells straight into the region (dbRegion addInst), which
the global placer ignores (it reads groups); the second, with the cells in a
group, kept the regions to detailed placement, where the legalizer could not
place a pad register and a read register that lie inside unit 0's region
(DPL-0036), since it keeps every ungrouped cell out of a region. The regions
are now removed after global placement. runs/datapath-place-7.png shows the
result: unit 0 (green) and unit 1 (yellow) at the channel's ends, the rest of
the butterfly (cyan) between them. Placement repair then read no setup
violation (RSZ-0098), and ``check_floorplan.tcl`` passed on it (utilization
51.7%, die area 6,230,016 um2 within the goal).

Clock tree
----------

With a buffer beside each far register on its own trunk, the pad registers
of the ungated branch included, irq's clock arrived 4.29 ns after the pad
edge (0.77 ns of it the 1,170 um wire to its new buffer), and global route
read irq and busy 0.97 ns late::

   clknet_4_7_0_clock_free (net)   1.45    0.77    3.88 ^ clock_leaf_5/A (sg13g2_buf_16)
   u_core.u_host.irq$_DFF_PN0_/CLK  4.29;  u_pad_irq/pad  4.55   9.39;  slack -0.97

The five pad registers of that branch now hang on a branch of their own
(commit 6bf1c10)::

   pad register u_core.busy$_DFF_PN0_ on the pad branch, 3 buffers over 1032 um
   pad register u_core.u_host.irq$_DFF_PN0_ on the pad branch, 3 buffers over 1147 um
   pad register u_core.u_sync_mute.stage1_q$_DFF_PN0_ on the pad branch, 2 buffers over 634 um
   pad register u_core.u_sync_prog.stage1_q$_DFF_PN0_ on the pad branch, 2 buffers over 519 um
   pad register u_core.u_clk_rst.u_sync_cs.stage1_q$_DFF_PN0_ on the pad branch, 4 buffers over 1593 um
   clock_leaf: 11 registers far out on tree trunks given a buffer of their own

The tree's repair then found no setup violation, against two (irq and busy,
-0.233 ns) before.

Global route
------------

Overflow 0 (12.5% of the routing resource used). Setup read -0.032 ns on one
endpoint before repair (``u_bfly.op_w_q[0][31]``, whose input now carries
the Booth recoding) and +0.103 ns after it; route-5 read -1.27 ns before
repair on the multipliers' partial products. Hold read -0.077 ns after repair
on ``scan_in0`` to ``u_afe_if.afe_rcv[12]``, a falling-edge register at a
chain's head, in the flow's two-corner session.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6's base (route-5's)
     - route-7
   * - setup at global route, before / after repair
     - -1.27 / -0.03 ns
     - -0.032 / +0.103 ns
   * - worst endpoint at global route before repair
     - the multipliers' partial products (route-5's base, which route-6 reused)
     - ``u_bfly.op_w_q[0][31]``, no multiplier path among the reported ones
   * - cells of one multiplier (Yosys, typical, no buffers)
     - 9,850
     - 8,608
   * - utilization at placement
     - 53.9%
     - 51.7%

Not run on route-7: detailed routing (stopped), the ECO and sign-off.
