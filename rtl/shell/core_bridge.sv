// ===========================================================================
// core_bridge.sv : host register access into core_clk
// ===========================================================================

module core_bridge #(
  parameter int TIMEOUT = 48
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        start,
  input  logic        write,
  input  logic [31:0] address,
  input  logic [31:0] write_data,
  input  logic        core_in_reset,
  output logic        busy,
  output logic        error,
  output logic [35:0] read_data,

  input  logic        core_clk,
  input  logic        host_rst_at_core,
  input  logic        core_rst,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [31:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [35:0] creg_rdata
);

  // Both sides are reset only by the host reset, so the request and
  // acknowledge toggles never fall out of step over a core reset.

  // ---- host side -------------------------------------------------------------
  logic        request_toggle, answer_at_host, answer_seen;
  logic        held_write;
  logic [31:0] held_address, held_data;
  logic        result_error;
  logic [35:0] result_data;

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      request_toggle <= 1'b0;
      answer_seen    <= 1'b0;
      busy           <= 1'b0;
      error          <= 1'b0;
      read_data      <= '0;
      held_write     <= 1'b0;
      held_address   <= '0;
      held_data      <= '0;
    end else begin
      answer_seen <= answer_at_host;
      if (!busy && start) begin
        if (core_in_reset) begin
          error     <= 1'b1;
          read_data <= '0;
        end else begin
          held_write     <= write;
          held_address   <= address;
          held_data      <= write_data;
          request_toggle <= !request_toggle;
          busy           <= 1'b1;
        end
      end else if (busy && (answer_at_host != answer_seen)) begin
        busy      <= 1'b0;
        error     <= result_error;
        read_data <= result_data;
      end
    end
  end

  // ---- core side -------------------------------------------------------------
  // A core that has not answered after TIMEOUT cycles gets an error, which
  // keeps every command under 40 host_clk cycles.
  logic request_at_core, request_seen, answer_toggle, waiting;
  logic [$clog2(TIMEOUT)-1:0] wait_count;

  sync_bits u_request_sync (.clk(core_clk), .rst(host_rst_at_core),
                            .d(request_toggle), .q(request_at_core));
  sync_bits u_answer_sync (.clk(host_clk), .rst(host_rst),
                           .d(answer_toggle), .q(answer_at_host));

  always_ff @(posedge core_clk or posedge host_rst_at_core) begin
    if (host_rst_at_core) begin
      request_seen  <= 1'b0;
      answer_toggle <= 1'b0;
      waiting       <= 1'b0;
      wait_count    <= '0;
      creg_valid    <= 1'b0;
      creg_write    <= 1'b0;
      creg_addr     <= '0;
      creg_wdata    <= '0;
      result_error  <= 1'b0;
      result_data   <= '0;
    end else begin
      creg_valid <= 1'b0;

      if (!waiting) begin
        if (request_at_core != request_seen) begin
          request_seen <= request_at_core;
          if (core_rst) begin
            result_error  <= 1'b1;
            result_data   <= '0;
            answer_toggle <= !answer_toggle;
          end else begin
            creg_valid <= 1'b1;
            creg_write <= held_write;
            creg_addr  <= held_address;
            creg_wdata <= held_data;
            waiting    <= 1'b1;
            wait_count <= '0;
          end
        end
      end else if (creg_done && !core_rst) begin
        result_error  <= 1'b0;
        result_data   <= creg_rdata;
        answer_toggle <= !answer_toggle;
        waiting       <= 1'b0;
      end else if (core_rst || (wait_count == $clog2(TIMEOUT)'(TIMEOUT - 1))) begin
        result_error  <= 1'b1;
        result_data   <= '0;
        answer_toggle <= !answer_toggle;
        waiting       <= 1'b0;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

endmodule
