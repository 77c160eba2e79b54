// ===========================================================================
// tb_editor.sv : editor testbench against generated vectors
// ===========================================================================

`timescale 1ns/1ps

module tb_editor;

  parameter int    VARIANT = 0;
  parameter string VECTORS = "editor_vectors.txt";

  localparam int MAX_INPUTS   = 200000;
  localparam int MAX_EXPECTED = 200000;
  localparam int MAX_CASES    = 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic [15:0] eg_data;
  logic        eg_sof, eg_eof, eg_odd, eg_err, eg_valid, eg_ready;
  logic [17:0] tx_entry;
  logic        tx_valid, tx_ready;
  logic        port_down;

  always #5 clk = ~clk;

  editor #(.VARIANT(VARIANT), .PORT(0)) dut (
    .clk(clk), .rst(rst),
    .eg_data(eg_data), .eg_sof(eg_sof), .eg_eof(eg_eof), .eg_odd(eg_odd),
    .eg_err(eg_err), .eg_valid(eg_valid), .eg_ready(eg_ready),
    .tx_entry(tx_entry), .tx_valid(tx_valid), .tx_ready(tx_ready),
    .cfg_local_mac(48'h02AABBCCDDEE), .cfg_peer_mac(48'h021122334455),
    .port_down(port_down));

  // ---- vectors -------------------------------------------------------------
  logic [19:0] inputs   [MAX_INPUTS];
  logic [17:0] expected [MAX_EXPECTED];
  int case_input_first [MAX_CASES];
  int case_input_count [MAX_CASES];
  int case_expect_first[MAX_CASES];
  int case_expect_count[MAX_CASES];
  int case_uplink      [MAX_CASES];
  int case_down        [MAX_CASES];
  int case_ready_mode  [MAX_CASES];
  int case_valid_mode  [MAX_CASES];
  int case_frames      [MAX_CASES];
  int case_wire        [MAX_CASES];
  int case_total;

  task automatic load_vectors();
    int file, code, number, status;
    int a, b, c, d, e, f, g, h;
    int input_total, expect_total;
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", VECTORS);
      $display("0 passed, 1 failed");
      $finish;
    end
    input_total  = 0;
    expect_total = 0;
    case_total   = 0;
    forever begin
      status = $fscanf(file, "%d", code);
      if (status != 1) begin
        $display("FAIL unparsed vector line after case %0d", case_total);
        $display("0 passed, 1 failed");
        $finish;
      end
      if (code == 0) break;
      if (code == 1) begin
        status = $fscanf(file, "%d %d %d %d %d %d %d %d", number, a, b, c, d, e, f, g);
        case_uplink[number]       = a;
        case_down[number]         = b;
        case_ready_mode[number]   = c;
        case_valid_mode[number]   = d;
        case_expect_count[number] = e;
        case_frames[number]       = f;
        case_wire[number]         = g;
        case_input_first[number]  = input_total;
        case_expect_first[number] = expect_total;
        case_input_count[number]  = 0;
        case_total = number + 1;
      end else if (code == 2) begin
        status = $fscanf(file, "%d %d %d %d %h", a, b, c, d, h);
        inputs[input_total] = {a[0], b[0], c[0], d[0], h[15:0]};
        input_total++;
        case_input_count[case_total - 1]++;
      end else if (code == 3) begin
        status = $fscanf(file, "%d %h", a, h);
        expected[expect_total] = {a[1:0], h[15:0]};
        expect_total++;
      end
    end
    $fclose(file);
  endtask

  // ---- case runner ---------------------------------------------------------
  int passed = 0, failed = 0;
  int seed = 7;

  task automatic run_case(int number);
    int next_in, next_out, errors, idle, cycles, first_take, last_out, limit;
    logic [19:0] word;
    next_in    = 0;
    next_out   = 0;
    errors     = 0;
    idle       = 0;
    cycles     = 0;
    first_take = -1;
    last_out   = 0;
    limit      = 200 * (case_input_count[number] + case_expect_count[number]) + 2000;

    @(negedge clk);
    port_down  = case_down[number][0];

    while (idle < 60 && cycles < limit) begin
      @(negedge clk);
      if (next_in < case_input_count[number] &&
          (case_valid_mode[number] == 0 || ($urandom(seed) % 3) != 0)) begin
        seed++;
        word     = inputs[case_input_first[number] + next_in];
        eg_valid = 1'b1;
        {eg_sof, eg_eof, eg_odd, eg_err, eg_data} = word;
      end else begin
        eg_valid = 1'b0;
      end
      case (case_ready_mode[number])
        0:       tx_ready = 1'b1;
        1:       tx_ready = ($urandom % 2) == 0;
        default: tx_ready = (cycles % 97) < 40;
      endcase

      @(posedge clk);
      cycles++;
      if (eg_valid && eg_ready) begin
        if (first_take < 0) first_take = cycles;
        next_in++;
      end
      if (tx_valid && tx_ready) begin
        last_out = cycles;
        if (next_out >= case_expect_count[number]) begin
          errors++;
          if (errors < 4) $display("  extra entry %05h", tx_entry);
        end else if (tx_entry !== expected[case_expect_first[number] + next_out]) begin
          errors++;
          if (errors < 4)
            $display("  entry %0d: got %05h, expected %05h", next_out, tx_entry,
                     expected[case_expect_first[number] + next_out]);
        end
        next_out++;
      end
      if (next_in >= case_input_count[number] && next_out >= case_expect_count[number])
        idle++;
    end

    eg_valid = 1'b0;
    if (next_in < case_input_count[number] || next_out < case_expect_count[number]) begin
      errors++;
      $display("  stopped with %0d of %0d inputs and %0d of %0d entries", next_in,
               case_input_count[number], next_out, case_expect_count[number]);
    end

    // Back-to-back cases must keep up with the wire after editing.
    if (case_frames[number] >= 20 && case_ready_mode[number] == 0 &&
        case_valid_mode[number] == 0) begin
      $display("  %0d frames in %0d cycles, wire time %0d cycles", case_frames[number],
               last_out - first_take, case_wire[number]);
      if (last_out - first_take > case_wire[number]) errors++;
    end

    if (errors == 0) passed++;
    else             failed++;
    $display("%s case %0d", errors == 0 ? "pass" : "FAIL", number);
  endtask

  // space_ok is registered from the FIFO's next count, left_zero with
  // words_left and accepting with the state; every cycle out of reset each
  // must equal the compare that it replaces. The registered FCS must equal
  // its select from the check result in every cycle that sends an FCS byte.
  int space_compared = 0, space_errors = 0;
  logic [31:0] fcs_expect;

  always @(posedge clk) begin
    if (!rst) begin
      space_compared++;
      if (dut.space_ok !== (dut.fifo_count <= 5'(dut.FIFO_DEPTH - 3))) space_errors++;
      space_compared++;
      if (dut.accepting !== (dut.state == dut.S_HEAD0 || dut.state == dut.S_HEAD1 ||
                             dut.state == dut.S_BODY)) space_errors++;
    end
    if (!rst && dut.fcs_step) begin
      fcs_expect = (dut.frame_bad || dut.check_crc != (dut.payload_half ?
                    dut.odd_residue(dut.RESIDUE) : dut.RESIDUE)) ? dut.new_crc : ~dut.new_crc;
      space_compared++;
      if (dut.fcs !== fcs_expect) space_errors++;
    end
    if (!rst && !$isunknown(dut.words_left)) begin
      space_compared++;
      if (dut.left_zero !== (dut.words_left == 12'd0)) space_errors++;
    end
  end

  initial begin
    eg_valid   = 1'b0;
    eg_data    = '0;
    {eg_sof, eg_eof, eg_odd, eg_err} = '0;
    tx_ready   = 1'b1;
    port_down  = 1'b0;
    load_vectors();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    for (int number = 0; number < case_total; number++) run_case(number);
    $display("flags registered ahead: %0d compared, %0d differ", space_compared, space_errors);
    if (space_errors == 0 && space_compared > 1000) passed++;
    else begin
      failed++;
      $display("FAIL flags registered ahead equal the compares they replace");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
