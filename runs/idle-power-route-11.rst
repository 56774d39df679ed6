Idle power of route-11 by clock branch and by unit
==================================================

A clean checkout of commit 102ca41 (release 1.0) was built again with
``make sealed-gds`` at 8 threads, and ``signoff run signoff/wola_chip.toml
--only parasitics`` extracted its three corners. The rebuild equals route-11:
``clknet_3_4_0_clock_dp`` has 2,291.04 um of routed wire, as in route-11, and
``make idle-power`` gives route-11's figures to the last digit. The breakdown
below is that ``make idle-power`` run, with the breakdown that this record's
commit adds, on the ECO's final netlist and sign-off's typical SPEF::

   window: full, 37.383 mW in standard cells (sequential 12.334, combinational 6.806, clock 18.243)
   window: idle, 5.586 mW in standard cells (sequential 1.584, combinational 0.012, clock 3.990)
   ratio: idle 5.586 mW over full load 37.383 mW is 14.9%, limit 15%

By clock branch (mW). Tree cells are the buffers, inverters and gates of the
branch; registers are the flip-flops that it clocks. Macro power is the whole
power of each SRAM on the branch, from its abstract view, and lies outside
the standard-cell totals.

.. list-table::
   :header-rows: 1

   * - branch
     - tree, full
     - tree, idle
     - registers, full
     - registers, idle
     - cells, registers
   * - trunk (pad to the root gates)
     - 0.111
     - 0.111
     - 0.000
     - 0.000
     - 5, 0
   * - ``u_gate_dp``
     - 10.109
     - 0.002
     - 8.002
     - 0.001
     - 526, 1,881
   * - ``u_gate_seq``
     - 1.523
     - 0.002
     - 0.775
     - 0.000
     - 72, 190
   * - ``u_gate_mac``
     - 2.627
     - 0.002
     - 1.994
     - 0.001
     - 307, 738
   * - ``u_gate_host``
     - 0.002
     - 0.002
     - 0.001
     - 0.000
     - 35, 100
   * - ungated
     - 3.362
     - 3.362
     - 1.520
     - 1.541
     - 171, 330
   * - pad registers
     - 0.479
     - 0.479
     - 0.025
     - 0.025
     - 15, 5
   * - ``adc_clk``, ``spi_sclk``, ``tdm_bclk``
     - 0.032
     - 0.032
     - 0.017
     - 0.016
     - 154, 277
   * - logic outside the trees and registers
     - 6.806
     - 0.012
     -
     -
     - 40,953

Idle power by unit, where it is not negligible: ``u_afe_if`` 0.629 mW,
``u_host`` 0.329, ``u_mem_port`` 0.268, ``u_hist`` 0.129, ``u_ola`` 0.126,
``u_clk_rst`` 0.076; the clock trees 3.990 mW. At full load the butterfly
takes 10.561 mW and the MAC 3.238 mW; the trees 18.243 mW.

The ungated branch is 4.90 mW of the 5.59 mW idle, 88%: its tree runs at
115.2 MHz through the idle stretch, and its 330 registers (``afe_if``, the
host bridge's sequencing and status, the host memory port, the history and
overlap-add read registers, the synchronizers) take a clock edge every cycle
while they load a new value in a few cycles of each sample. The pad-register
branch adds 0.50 mW (1.3 points of the ratio) and the trunk 0.11 mW. Gating
the ungated branch's registers and the two SRAM clocks on their events is
therefore the change that the 12% goal calls for; shorter pad-register chains
could give at most 1.3 points and are not needed for it.
