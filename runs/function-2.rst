function-2: link-ready low time, coverage and mutant survivors
==============================================================

``signoff run signoff/cni_rx.toml --only lock,design,bench,coverage,mutants -j 6`` on the RTL with the
512-cycle minimum low time of ``tx_link_ready`` and the testbench of this landing.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 584 s
   figures: bench_steady_start_ns=1471.3 bench_steady_end_ns=16443 bench_flit_gbps=255.57 bench_interleave_flit_gbps=255.56
   SIGNOFF PARTIAL cni_rx (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The ten runs take 14.4 s of simulation together, against the 40 s allowed.

Minimum low time
----------------

The credit control now holds ``tx_link_ready`` low for at least 512 core cycles after every fall and after
core reset. We added two checks:

- The monitor checks every rise against the last fall, or against the release of ``core_rst_n`` if that
  came later. The release is taken at its own edge, so a release just before a sample still counts from
  the next clock edge.
- The ``disable`` run writes LINK_CONTROL.enable to 0 and then to 1 with no access between them, as
  close together as the register port allows. The block is empty, so the rise must come 512 to 520
  cycles after the fall. In the low time the transmitter model sends what a transmitter that has not yet
  seen the fall would still send: 100 idles, a replay start with R = 0 and 99 request headers, none of
  them known to the reference. This is the counterexample of the link_replay model, and the block must
  ignore all of it.

Both checks were also run, outside sign-off, on a local build with the credit control of the previous
landing, which has no low-time counter. Every run then stops at the first rise with
``tx_link_ready rose 5 cycles after its fall or the core reset release, 512 at least``. With that check
and the 520-cycle bound taken out of the local copy, the quick disable still fails on the stale flits
with ``tx_ack_sequence moved back from 0 to -255 (logical)``.

The delay broke one older expectation. The ``disable`` run checked 300 cycles after the enable that the
link had not come up while messages were still held behind the stalled ports. The low time alone now keeps
the link down that long, so the check waits until 600 cycles after the fall.

Other bench changes
-------------------

- Lane 3 sends no words for 40 lane cycles (``crc``). The other lanes overflow, ERROR[3] is set and a
  retry follows.
- The lost replay start (``crc``) now checks that LINK_STATUS shows the retry outstanding before the
  time-out repeats the request.
- Responses must all leave while ``mreq`` is stalled (``backpressure``), where up to eight could be left
  behind before.
- Core reset is taken as full once it has been sampled low twice, four times before the first release.
- A data header sent with 64 messages open (``registers``) must be dropped with ERROR[1], and its response
  and data-line credits must each come back exactly once.
- ``registers`` rewrites REQ_SPLIT while snoops and responses wait in their queues, moves SNP_SPLIT to 96
  while requests and responses wait, and then fills both snoop regions (96 and 32 entries) behind a
  stalled ``mreq``.
- ``resets`` ends with ``scan_mode`` high. Traffic runs with no retry, each lane is reset in turn, and
  a core reset is applied. All of these resets then act directly from the pins.

Coverage
--------

No exclusion is needed, and signoff/coverage.toml holds none. The only branch that was not reached before
was the ``scan_mode`` arm of the reset synchronizer, which the ``resets`` run now reaches.

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ``scan_mode`` section (``--only coverage``)
     - function-2
   * - Lines
     - 100% (634 of 634)
     - 100% (634 of 634)
   * - Branches
     - 99.66% (294 of 295)
     - 100% (295 of 295)

Mutants
-------

The draw is the same as in function-1. Mutant 8 is now caught by ``resets`` and mutant 15 by
``registers``.

.. list-table::
   :header-rows: 1

   * - Draw
     - function-1
     - function-2
   * - All modules (bar 26 of 30)
     - 26 of 30
     - 28 of 30
   * - Control logic (bar 14 of 20)
     - 17 of 20, two replaced as proved equivalent
     - 17 of 20, two replaced as proved equivalent

These five survivors remain. We found no test that can tell any of them from the design at the ports
within the rules of the cni_rx interface:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no test reaches it
   * - 0
     - ``tracker.sv:161``, ``done1[21]`` inverted where half 0 updates it
     - Entry 21 then toggles its half-1 flag when half 0 arrives. Either order of the two halves still
       closes the message correctly. Only a second half-0 flit for the same open message would show it,
       and the message format allows one flit of each half. The interface gives no outcome for such a
       flit, and the skip count keeps a replay from delivering one.
   * - 19
     - ``regfile_128x64.sv:12``, write clock of one snoop queue SRAM inverted
     - The SRAM writes the same data half a cycle early. A queue never reads an entry in the cycle in
       which it is written, so no read sees the difference. The proof cuts the macro out and cannot show
       this.
   * - 90
     - ``tracker.sv:223``, swap bit toggled in cycles without an allocation
     - The swap bit only chooses the bank pair of each half, and the same bit is used to write and to
       read. The four-message rule bounds a run of writes to one pair at eight with any swap order (plan,
       "Runs of writes to one pair"). A local run of the mutated netlist gave the same throughput as the
       design: 255.57 Gb/s in ``workload`` and 255.56 Gb/s in ``interleave``.
   * - 101
     - ``lane_front_end.sv:188``, ``flush_release & lane_reset_seen`` stuck at 0 in lane 1
     - A lane reset that arrives while the core waits for the acknowledgement to fall raises the flush
       request one core cycle later, through the open-lane term. The lane cannot be read in that cycle.
       The result is the same as a lane reset that reaches the core one cycle later, which an
       asynchronous reset allows.
   * - 104
     - ``lane_front_end.sv:107``, ``~flush_ack`` stuck at 1 in lane 3's write enable
     - After a flush, lane 3 resumes writing one lane cycle early, with the word just captured. That word
       is current, not stale, so only the first word kept after the flush moves by one. The interface
       leaves this open, and the core searches for the next marker either way.

Not run here: gatesim, which repeats every run on the synthesized and final netlists. The ``resets`` run
now drives ``scan_mode`` high, so the netlist runs will also apply the reset bypass.
