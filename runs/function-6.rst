Function-6: three RTL repairs and the four-state reset check
============================================================

Three faults were shown at the ports with legal input, each by a new directed test that fails on the RTL
of commit ``4e29062`` and passes on the repaired RTL of commit ``5fc3802``:

- **Data message lost at a link disable.** A response data header and its half 0 wait at the head of
  their region. ``LINK_CONTROL`` = 0 is written, and half 1 is taken in the last cycle with
  ``tx_link_ready`` high, so the final E counts it. Half 1 reaches the tracker in the first low cycle and
  its completion reaches the response queue a cycle later, but the queue's discard of an incomplete head
  was already true in that first low cycle. The message was dropped although the transmitter held it
  as delivered. The queue now also waits for the cycle after the fall (``link_was_up``). The tracker
  still matches in the first low cycle, the data buffer has no link-down clear, and a data header taken
  in the last cycle up gets no tracker entry and is discarded at the head with its line slot, so
  exactly the messages whose flits all count before the final E drain.
- **Register access made again after a core reset.** A read is answered, the requester sets the pins
  for a write of 0 to ``LINK_CONTROL`` and keeps ``reg_req`` high, and a core reset of 2 to 10 cycles
  follows. The reset cleared ``reg_ack`` but not the synchronized request, so the old request started
  again from the new pins, and the link never came up. A core reset now keeps ``reg_ack`` until the block
  sees ``reg_req`` low, so the four-phase handshake runs on across the reset. ``reg_ack`` is its own
  record of the answer. A separate flag would start unknown at power-up and could block a first request
  raised on seeing ``reg_ack`` low.
- **Lane reset unseen with the lane clock stopped.** The lane reset level was set by the lane's
  synchronous reset at an ``rx_clk`` edge. With the clock stopped at the assertion the flush bit read 0,
  and the core lost alignment 12 to 15 cycles later through the other lanes' overflow (ERROR 0x18). The
  level is now set asynchronously by the lane's reset synchronizer, on a DFFASRHQN flop outside the scan
  chains.

The tests, one run ``+test=disable_last_flit,reset_answered,lane_reset_stopped`` of the bench (the
command allows at most 12 runs), failed on the old RTL, each alone:

.. code-block:: text

   BENCH FAIL disable_last_flit: tx_link_ready rose with 1 messages still in the block (at 3342.882 ns)
   BENCH FAIL reset_answered: reg_ack fell while the request was still high (at 944.273 ns)
   BENCH FAIL lane_reset_stopped: LINK_STATUS 000e7b05 with lane 0 in reset and its clock stopped, expected its flush alone (at 1364.139 ns)

``disable_last_flit`` measures the latencies from the transmitter to E and from the write to the fall,
then runs ten trials at offsets of -3 to +3 cycles, and fails unless at least one trial lands half 1
in exactly the last cycle up (three did). ``reset_answered`` runs seven combinations of delay, reset
length and request fall, one with the request falling inside a 40-cycle reset, and then a request
raised during a reset, which must be served exactly once after it. ``lane_reset_stopped`` stops each
lane's clock in turn at its reset and checks after 200 core cycles that only that lane's flush bit is
set, ERROR[4] is set, ERROR[3] is clear and a retry was asked for.

Checks on the repaired RTL with the new bench, ``signoff run signoff/cni_rx.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit ``5fc3802``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 1070 s
   figures: bench_steady_start_ns=1471.3 bench_steady_end_ns=16416 bench_flit_gbps=255.57 bench_interleave_flit_gbps=255.56

Coverage is 100% of lines (668 of 668) and branches (306 of 306). Mutants are 28 of 30 and 17 of 20, with
the survivors of :doc:`function-2` (0, 19, 90, 101 and 104). The ten other runs gave logs identical to
those before the change, apart from the new start and pass lines.

Four-state reset check
----------------------

``scripts/x_sim/reset_x_tb.sv`` declared its control vector 28 bits wide for a 29-bit concatenation, so
``mreq_valid`` was cut off and each single-bit output was named one place too high. Every earlier
"28 control outputs" pass (release-3, release-4) therefore left ``mreq_valid`` unchecked. The vector now
takes its width and names from the ports and stops if they disagree. On the synthesized netlist of
this build and, through the new ``make x-sim-rtl``, on the RTL with Icarus:

.. code-block:: text

   X-SIM PASS: 29 control output bits known in every checked cycle
   PASS xsim_mreq_valid_no_reset: FAIL mreq_valid is x at 26.320 ns
   PASS xsim_retry_sequence_no_reset: FAIL tx_retry_sequence[0] is x at 3.760 ns

The RTL run is weaker than the netlist run, because an unknown ``if`` condition takes a branch in the
RTL instead of giving X. On the new case it reports ``mreq_valid`` and the missing link rise, where the
netlist reports twelve outputs.

Not covered
-----------

- ``disable_last_flit`` aims its half 1 by measured latencies. Run after all ten other tests in one
  simulation, none of its trials landed in the last cycle up and its own check failed. Alone with seeds
  1 to 7, and after each of six other tests tried singly, it lands. The listed run has it first.
- A request raised before a core reset but not yet acknowledged is not tested.
- Gate-level simulation of the repaired RTL runs in the next whole sign-off.
