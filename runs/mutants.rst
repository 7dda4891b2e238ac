Surviving mutants
=================

Sign-off's mutants check passed in the first whole run (commit 75e372b:
28 of 30 mutants killed over all logic, 17 of 20 in control logic), with
five survivors. Each was taken up with the bench.

.. code-block:: text

   survivor 18 (all): rtl/pm_switch.sv:435: u_core.u_switch.up_state[0] stuck at 1 in 'up_state == UP_REQUEST'
   survivor 24 (all): rtl/link_control.sv:245: bit 1 of a constant inverted in 'if (far_r_ok || far_r_err || far_sync) begin'
   survivor 98 (control): rtl/rx_front_end.sv:208: u_core.g_port[2].u_port.u_rx_front_end.accept stuck at 1
   survivor 104 (control): rtl/tx_back_end.sv:391: u_core.g_port[4].u_port.u_tx_back_end.frame_is_data stuck at 1
   survivor 106 (control): rtl/mbist_controller.sv:76: u_core.u_mbist_controller.port_b stuck at 0

Each mutation was applied by hand to a copy of the RTL outside the
repository and run through all nine bench runs.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - survivor
     - finding
     - state
   * - 98
     - The bench never sent a frame without R_RDY, so a front end that
       takes every frame looked the same. Run ``not_ready`` now lets drive 2
       send six frames unasked once its port is full. The mutant merges five
       frames into one (``BENCH FAIL link 4: unexpected frame type a1 port
       2``).
     - killed by the new case
   * - 104
     - Freeing a non-data FIS as it is sent makes a resend wrap the free
       pointer, and the buffer reports no room for about 287 transmit
       cycles. Run ``errors`` now times the FIS behind a twice-refused host
       frame against the 108 Dword slots of the throughput budget: 33 slots
       on the RTL, 193 on the mutant.
     - killed by the new case
   * - 106
     - Equivalent. ``port_b`` only matters with ``step_valid`` or
       ``compare_valid`` set, which are low in every state where the
       mutation differs. A miter of the controller and one collar, original
       against mutant with free SRAM read data, was proved from reset by
       ``abc pdr`` (330 s); a visible mutation in the same miter fails at
       step 3.
     - equivalent, proved
   * - 18
     - The mutant differs only if the host's one-cycle grant arrives while
       the switch is idle. The grant comes only on R_RDY in XMIT_READY, and
       the only way out of UP_REQUEST without it (the host port going down)
       also resets the host receive domain two core edges earlier. A probe
       that dropped host READY for one core cycle at R_RDY saw no grant.
     - unreachable by reasoning and one probe, not proved
   * - 24
     - Drive 1's link control sends R_RDY for one core cycle too long after
       the far end's answer. The turnaround to SYNC grows from 9 to 10
       transmit cycles at the bench's clock phase (9 to 11 over 12 phases).
       No requirement bounds it, and a check pinned to 9 would test the
       implementation rather than the specification.
     - survives, listed

Weaknesses found by reasoning
-----------------------------

Neither was simulated.

- A READY glitch shorter than one core cycle can reset a port's receive and
  transmit domains without the core seeing the port go down.
- An answer to a frame that the far end sent without R_RDY can be taken as
  the answer to a later frame.

Not run
-------

Sign-off's mutants check has not been run on the new bench yet; the figures
above come from the hand-applied mutations.
