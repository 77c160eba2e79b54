Handshake Acknowledge Outside the Destination Reset
===================================================

1. Change
---------

The counter read's handshake (``rtl/common/handshake.sv``) clears its
acknowledge toggle with the destination reset. When the toggle is 1, a
receive or transmit reset returns it to 0, and the host side reads that
change as the acknowledge of a read that the domain never answered. It then
takes the previous read's word without the error bit unless the reset has
reached ``rx_down_q`` or ``tx_down_q`` first, which needs the reset's route
to the host synchronizer to be within about 60 ns of its route to the
domain's registers (README known issue 20).

The change keeps the toggle and its synchronizer out of every reset. A
request that a destination reset meets is then answered only after the
release, or ended by the source's own reset, which the counter read takes
from the same domain reset. The crossing list gains the toggle as a reader
of the cut capture enable, and the MAC bench reads the byte counter ahead
of every swept read, so the toggle is 1 when the reset comes.

2. Results
----------

The change was made and checked on its own, on the RTL of 16b0838, and is
not in the design, because it changes the locked shell, which then needs a
new record and a release run of both variants.

=====================================  =======================  ===========================
Check                                  Handshake of 16b0838     With the change
=====================================  =======================  ===========================
``make unit-mac``                      2 failed (80 ns routes)  108 and 17 passed
MAC bench with routes of 120 to        not run                  no wrong value, reads of
640 ns                                                          10 to 36 host cycles
``make cdc``                           0 errors                 0 errors (1,606 tag, 1,632
                                                                tunnel crossings)
Shell seeds 1, 3, 4 and 12             not run                  every clock met, seeds 1
                                                                and 3 with every crossing
                                                                in bound
=====================================  =======================  ===========================

3. Patch
--------

The RTL, check and bench part of the change, against 16b0838:

.. code-block:: diff

   diff --git a/rtl/common/handshake.sv b/rtl/common/handshake.sv
   index 5388a38..1a95d32 100644
   --- a/rtl/common/handshake.sv
   +++ b/rtl/common/handshake.sv
   @@ -21,7 +21,10 @@ module handshake #(
      input  logic             dst_ack
    );
    
   -  logic req_toggle, ack_toggle, req_at_dst, ack_at_src, req_seen, ack_seen;
   +  logic req_toggle, req_at_dst, ack_at_src, req_seen, ack_seen;
   +  /* verilator lint_off PROCASSINIT */
   +  logic ack_toggle = 1'b0;
   +  /* verilator lint_on PROCASSINIT */
      logic [WIDTH-1:0] held;
    
      // ---- source --------------------------------------------------------------
   @@ -46,7 +49,7 @@ module handshake #(
        end
      end
    
   -  sync_bits u_ack_sync (.clk(src_clk), .rst(src_rst), .d(ack_toggle), .q(ack_at_src));
   +  sync_bits u_ack_sync (.clk(src_clk), .rst(1'b0), .d(ack_toggle), .q(ack_at_src));
    
      // ---- destination ---------------------------------------------------------
      sync_bits u_req_sync (.clk(dst_clk), .rst(dst_rst), .d(req_toggle), .q(req_at_dst));
   @@ -57,17 +60,22 @@ module handshake #(
    
      always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
   -      req_seen   <= 1'b0;
   -      ack_toggle <= 1'b0;
   -      dst_pulse  <= 1'b0;
   +      req_seen  <= 1'b0;
   +      dst_pulse <= 1'b0;
        end else begin
          dst_pulse <= 1'b0;
          if (req_at_dst != req_seen) begin
            req_seen  <= req_at_dst;
            dst_pulse <= 1'b1;
          end
   -      if (dst_ack) ack_toggle <= ~ack_toggle;
        end
      end
    
   +  // The acknowledge toggle and its synchroniser have no reset. A destination
   +  // reset that returned the toggle to zero would read at the source as an
   +  // acknowledge of a request that the destination never answered.
   +  always_ff @(posedge dst_clk) begin
   +    if (dst_ack) ack_toggle <= ~ack_toggle;
   +  end
   +
    endmodule
   diff --git a/scripts/cdc_check.py b/scripts/cdc_check.py
   index 5bcc813..0c5c40a 100644
   --- a/scripts/cdc_check.py
   +++ b/scripts/cdc_check.py
   @@ -197,13 +197,23 @@ ALLOWED = [
         "one enable writes the whole entry from registers, so the entry is "
         "written whole or not at all, as any table write that a reset cuts", "*"),
        ("cleared", "mac_counters", "rx_read_capture", "mac_counters", "rx_capture",
   -     "a capture that the receive reset cuts is never reported: the same "
   -     "reset clears or moves the acknowledge, and it reaches rx_down_q before "
   -     "the acknowledge has crossed two stages and been copied", "*"),
   +     "a capture that the receive reset cuts is reported only by an "
   +     "acknowledge toggled at the same edge, and the same reset reaches "
   +     "rx_down_q before that acknowledge has crossed two stages and been "
   +     "copied", "*"),
   +    ("cleared", "mac_counters", "rx_read_capture", "mac_counters.u_rx_link", "ack_toggle",
   +     "one bit read by the toggle alone, so a capture that the receive reset "
   +     "cuts toggles it once or not at all, and a toggle without its capture "
   +     "is never reported, for the reason of the capture", "*"),
        ("cleared", "mac_counters", "tx_read_capture", "mac_counters", "tx_capture",
   -     "a capture that the transmit reset cuts is never reported: the same "
   -     "reset clears or moves the acknowledge, and it reaches tx_down_q before "
   -     "the acknowledge has crossed two stages and been copied", "*"),
   +     "a capture that the transmit reset cuts is reported only by an "
   +     "acknowledge toggled at the same edge, and the same reset reaches "
   +     "tx_down_q before that acknowledge has crossed two stages and been "
   +     "copied", "*"),
   +    ("cleared", "mac_counters", "tx_read_capture", "mac_counters.u_tx_link", "ack_toggle",
   +     "one bit read by the toggle alone, so a capture that the transmit reset "
   +     "cuts toggles it once or not at all, and a toggle without its capture "
   +     "is never reported, for the reason of the capture", "*"),
        ("cleared", "mac_counters", "rx_index_q", "mac_counters", "rx_table",
         "a word written as the reset asserts reads as zero until it is written "
         "again, because rx_written is cleared with it", "*"),
   diff --git a/tb/unit/mac/tb_mac.sv b/tb/unit/mac/tb_mac.sv
   index 81f3daf..62b1de2 100644
   --- a/tb/unit/mac/tb_mac.sv
   +++ b/tb/unit/mac/tb_mac.sv
   @@ -361,9 +361,24 @@ module tb_mac;
      // RX_FRAMES or TX_FRAMES, with the domain reset asserted reset_after ns
      // after the start when reset is set. The start lies at least the route and
      // 40 ns ahead, so that a negative reset_after can put the reset before it.
   +  int late_ahead_bad = 0;
   +
      task automatic late_read(input bit transmit, input bit reset, input real reset_after,
                               output realtime start, output logic [31:0] value, output logic error,
                               output int cycles);
   +    // A read of the byte counter (320) goes first, so that the acknowledge
   +    // toggle is 1 when the domain reset comes and a toggle cleared by it
   +    // would read as the acknowledge of the swept read.
   +    if (reset) begin
   +      do @(negedge host_clk); while ($time % 40 != 0);
   +      late_sel   = transmit ? 3'd5 : 3'd1;
   +      late_start = 1'b1;
   +      @(negedge host_clk);
   +      late_start = 1'b0;
   +      while (late_done !== 1'b1) @(negedge host_clk);
   +      if (late_data !== 32'd320 || late_error !== 1'b0) late_ahead_bad++;
   +      repeat (2) @(negedge host_clk);
   +    end
        start = 40.0 * $ceil(($realtime + sync_route + 40.0) / 40.0);
        fork
          if (reset) begin
   @@ -442,6 +457,8 @@ module tb_mac;
        end
    
        check(bad == 0, {name, ": a read meeting it ends with the error bit or the whole value"});
   +    check(late_ahead_bad == 0, {name, ": every byte counter read ahead of a swept read returns 320"});
   +    late_ahead_bad = 0;
        check(longest <= 10, {name, ": reads meeting it complete within 10 host cycles"});
        $display("%s: %0d reads, %0d with the error bit, %0d with the whole value, %0d with neither, longest %0d host cycles",
                 name, reads, errors, wholes, bad, longest);
