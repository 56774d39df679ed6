Scratch runs: the bench against one-line changes of the RTL
=============================================================

``make scratch-runs`` copies the repository's tracked files once for each entry
of tests/scratch_edits.tsv, applies that entry's one edit, and runs ``signoff
run signoff/wola_chip.toml --only design,bench`` in the copy. An entry is
KILLED when a bench run fails. The entries remove one term of a clock gate
enable each (the ring gates of the history and overlap-add SRAMs, and the
sample, status and access gates of release 1.1), or give the change of a
surviving mutant of sign-off's draw as a source edit. No copy is committed.

The script was seen to fail on a bad input: an entry whose old text does not
occur ends with ``ERROR edit not applied: old text occurs 0 times`` and
``SCRATCH RUNS FAILED``, exit 1.

Mutant numbers and the source
-----------------------------

Sign-off's mutant text names the register as Yosys reads the RTL. For the
unpacked arrays of the butterfly the element numbers run from the last
element: in sign-off's netlist, mutant 93 (``op_valid_q[0]`` stuck at 1) is
the register loaded from ``valid_q[3]`` alone, ``op_valid_q[1]`` in the
source, and mutants 26 and 94 (``valid_q`` never reset) are ``valid_q[5]`` and
``valid_q[3]`` alone. The entries follow the netlist, and ``mutant_93_as_named``
also gives the reading of the text. Mutants 99 and 106 act on one bank port
each, so their edits test the ``BANK`` parameter.

Before and after
----------------

The first set ran on the bench of release 1.1 (commit ed9fb24, ten runs). The
second ran at commit c4473c2 with the twelve runs of release 1.2, ``make
scratch-runs SCRATCH_ARGS="-j 3 --cpus 0-5"``, 31 entries in 17 min 5 s. The
unedited copy passed every run in both.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - entry
     - release 1.1 bench
     - release 1.2 bench
     - runs that fail (release 1.2), and the first failing line
   * - ``mutant_18`` (``u_mem_port.men_q`` never reset)
     - survived
     - killed
     - midreset: ``chip reset of 20 ns 5 clk cycles after bit 0 of a write to 0x1008: reads 0xd7eeffff, expected the old word 0x28110000``
   * - ``mutant_26`` (``u_bfly.valid_q[5]`` never reset)
     - survived
     - killed
     - keep: ``core reset 799 cycles before the end of hop 3, after: receiver word 74 ... is 0x0009, expected 0x000a (case keep)``
   * - ``mutant_94`` (``u_bfly.valid_q[3]`` never reset)
     - survived
     - killed
     - keep: ``core reset 799 cycles before the end of hop 3, after: receiver word 72 ... is 0x0004, expected 0x0005 (case keep)``
   * - ``mutant_99`` (``u_bank_port0.wr_men_q`` never reset)
     - survived
     - killed
     - keep: ``core reset 800 cycles before the end of hop 3, after: receiver word 73 ... is 0x0008, expected 0x0007 (case keep)``
   * - ``mutant_21`` (gain SRAM read enable during writes)
     - survived
     - survived
     - proved to change no output (``make mutant-proof-gain-write-through``)
   * - ``mutant_106`` (bank 2 read hit forced)
     - survived
     - survived
     - proved to change no bank read data that a unit loads (``make mutant-proof-bank-read-hit``)
   * - ``mutant_93``, ``mutant_93_as_named``
     - survived
     - survived
     - proved to change no output of the butterfly, for both units (``make mutant-proof-cmul-load``)
   * - ``hist_read`` (``u_gate_hist`` without ``hist_read_q``)
     - survived
     - killed
     - keep: ``core reset 800 cycles before the end of hop 3, before: receiver word 68 ... is 0xfffd, expected 0xfffc (case gates)``
   * - ``ola_read`` (``u_gate_ola`` without ``ola_read_q``)
     - killed
     - killed
     - 10 runs; workload: ``tdm frame ... carries 0x1240179e, no pair of 283 to 393 (case workload) matches``
   * - ``sample_reset_open``
     - killed
     - killed
     - regs: ``after reset: register 0x0002 reads 0x00000000, expected 0x00000004``
   * - ``sample_new_sample``
     - killed
     - killed
     - all 12 runs; workload: ``watchdog: run still going after 12000000 ns``
   * - ``sample_take1``
     - killed
     - killed
     - all 12 runs; workload: ``workload first stretch: 259 strobes and 1 receiver words, waiting for 96``
   * - ``sample_take2``
     - killed
     - killed
     - all 12 runs; the MAC's ``queue_check`` assertion (overlap-add write queue overflow)
   * - ``sample_take3``
     - killed
     - killed
     - all 12 runs; workload: ``receiver word 0 came 7 converter cycles after its strobe``
   * - ``sample_tx_slip``
     - killed
     - killed
     - workload, tdm: ``SLIP_COUNT 50128, but 1280 pairs were made and 24 taken``
   * - ``sample_clearing``
     - killed
     - killed
     - all 12 runs; workload: ``ring clear after start: STATUS 0x00000001 after 50000 ns``
   * - ``sample_run_change``
     - killed
     - killed
     - 11 runs; workload: ``tdm frame ... carries 0x0428f725, no pair of 302 to 412 (case workload) matches``
   * - ``sample_rx_word``
     - killed
     - killed
     - tdm: ``test mode: receiver word 0 is 0xa000, expected slot 0 of the frame sent on clk, 0x2345``
   * - ``status_en_host``
     - killed
     - killed
     - all 12 runs; workload: ``ring clear after start: STATUS 0x00000000 after 50000 ns``
   * - ``status_mem_req``
     - survived
     - survived
     - proved to change no output of the chip in seven parts (``make mutant-proof-status-mem-req``, 3 min 22 s)
   * - ``status_ring_clear``
     - killed
     - killed
     - 5 runs; workload: ``SLIP_COUNT 1346, but 1280 pairs were made and 24 taken``
   * - ``status_hop_done``
     - killed
     - killed
     - 7 runs; workload: ``HOP_COUNT: 0x0005 reads 0x00000000, expected 0x00000028``
   * - ``status_hop_dropped``
     - killed
     - killed
     - regs, drops, rerun; regs: ``overlapping hops: DROP_COUNT 0 for 16 due hops``
   * - ``status_tx_slip``
     - killed
     - killed
     - workload, regs, tdm; workload: ``SLIP_COUNT 0, but 1280 pairs were made and 24 taken``
   * - ``access_reset_open``
     - survived
     - survived
     - proved to change no output of the memory port (``make mutant-proof-access-reset-open``)
   * - ``access_mem_req``
     - killed
     - killed
     - all 12 runs; workload: ``STATUS during a hop: 0x0002 reads 0x00000905, expected 0x00000007``
   * - ``access_men``
     - killed
     - killed
     - 11 runs; workload: ``tdm frame ... repeats 0x00000000 although pairs 338 to 387 were made in the frame before``
   * - ``access_read``
     - killed
     - killed
     - regs, resets, sweep, midreset; regs: ``memory read back: 0x1000 reads 0x00000000, expected 0xc93c1e04``
   * - ``access_rvalid``
     - killed
     - killed
     - regs, resets, sweep, midreset; regs: ``memory read back: 0x1001 reads 0xc93c1e04, expected 0x5f4aaea7``

An edit that drops the reset of all ten ``valid_q`` stages at once, broader
than either mutant and not in the list, also fails keep and minreset.

Not run: gate simulation of the edited copies, and sign-off's own mutant draw
on them. Sign-off's draw on the release 1.2 bench is in runs/route-14.rst and
runs/route-15.rst.
