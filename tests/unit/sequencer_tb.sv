// Sequencer memory request testbench

`timescale 1ns/1ps

module sequencer_tb;

  localparam int BINS = 512;
  localparam int BLOCK_TIMEOUT = 30000;
  localparam int REPORT_LIMIT = 5;

  logic        clk = 1'b0;
  logic        gclk;
  logic        rst_n;

  logic [31:0] released;
  logic        ref_busy;
  logic        cmp_busy;
  logic        seq_enable;
  logic        butterfly_enable;
  logic        spectral_enable;
  logic        init_done;
  logic [31:0] x_read_count;
  logic [31:0] blocks_done;
  logic [31:0] processing_block;

  logic        p_pending;
  logic [31:0] p_tag;
  logic        p_drift_valid;
  logic [31:0] p_drift;
  logic        p_copy;
  logic [31:0] p_ramp;
  logic        p_take;
  logic        a_pending;
  logic [31:0] a_tag;
  logic        a_adapt;
  logic [15:0] a_window;
  logic [3:0]  a_shift;
  logic [31:0] a_floor;
  logic        a_take;
  logic [31:0] ramp_phase;
  logic        adapting;
  logic        copy_error;

  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_index;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        coef_refused;

  logic [9:0]  table_phase;
  logic        eng_ref_req;
  logic        eng_ref_we;
  logic [7:0]  eng_ref_addr;
  logic        eng_cmp_req;
  logic        eng_cmp_we;
  logic [7:0]  eng_cmp_addr;
  logic [63:0] eng_cmp_wdata;
  logic        work0_req;
  logic        work0_we;
  logic [7:0]  work0_addr;
  logic [63:0] work0_wdata;
  logic        work1_req;
  logic        work1_we;
  logic [7:0]  work1_addr;
  logic [63:0] work1_wdata;
  logic        coefmem_req;
  logic        coefmem_we;
  logic [8:0]  coefmem_addr;
  logic [31:0] coefmem_wdata;
  logic        cross_req;
  logic        cross_we;
  logic [8:0]  cross_addr;
  logic        automem_req;
  logic        automem_we;
  logic [8:0]  automem_addr;
  logic [31:0] automem_wdata;
  logic        twiddle_req;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wdata;

  logic [2:0]  rf_raddr [6];
  logic        rf_we [4];
  logic [2:0]  rf_waddr [4];
  logic [31:0] rf_wdata2;
  logic [31:0] rf_wdata3;
  logic [1:0]  bf_op;
  logic        bf_zero_a;
  logic [31:0] bf_twiddle;
  logic        bf_negate;
  logic        sp_phase;
  logic        sp_bin_start;
  logic        sp_adapt;
  logic        sp_first;
  logic        sp_copy;
  logic [3:0]  sp_shift;
  logic [31:0] sp_floor;
  logic        sp_coef_update_ok;

  always #4.255 clk = ~clk;

  // Gate the sequencer clock as the top level does
  pcc_clock_gate u_cg_sequencer (
    .clk    (clk),
    .enable (seq_enable),
    .scan_en(1'b0),
    .gclk   (gclk)
  );

  pcc_sequencer #(
    .RF_ENTRIES(8)
  ) dut (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .seq_enable       (seq_enable),
    .butterfly_enable (butterfly_enable),
    .spectral_enable  (spectral_enable),
    .ref_done_count   (released),
    .cmp_done_count   (released),
    .ref_busy         (ref_busy),
    .cmp_busy         (cmp_busy),
    .init_done        (init_done),
    .x_read_count     (x_read_count),
    .blocks_done      (blocks_done),
    .processing_block (processing_block),
    .p_pending        (p_pending),
    .p_tag            (p_tag),
    .p_drift_valid    (p_drift_valid),
    .p_drift          (p_drift),
    .p_copy           (p_copy),
    .p_ramp           (p_ramp),
    .p_take           (p_take),
    .a_pending        (a_pending),
    .a_tag            (a_tag),
    .a_adapt          (a_adapt),
    .a_window         (a_window),
    .a_shift          (a_shift),
    .a_floor          (a_floor),
    .a_take           (a_take),
    .ramp_phase       (ramp_phase),
    .adapting         (adapting),
    .copy_error       (copy_error),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_index       (coef_index),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .coef_refused     (coef_refused),
    .table_phase      (table_phase),
    .table_sin        (16'h2d41),
    .table_cos        (16'h5a82),
    .eng_ref_req      (eng_ref_req),
    .eng_ref_we       (eng_ref_we),
    .eng_ref_addr     (eng_ref_addr),
    .ref_rdata        (64'h0123_4567_89ab_cdef),
    .eng_cmp_req      (eng_cmp_req),
    .eng_cmp_we       (eng_cmp_we),
    .eng_cmp_addr     (eng_cmp_addr),
    .eng_cmp_wdata    (eng_cmp_wdata),
    .cmp_rdata        (64'h1111_2222_3333_4444),
    .work0_req        (work0_req),
    .work0_we         (work0_we),
    .work0_addr       (work0_addr),
    .work0_wdata      (work0_wdata),
    .work0_rdata      (64'h5555_6666_7777_8888),
    .work1_req        (work1_req),
    .work1_we         (work1_we),
    .work1_addr       (work1_addr),
    .work1_wdata      (work1_wdata),
    .work1_rdata      (64'h9999_aaaa_bbbb_cccc),
    .coefmem_req      (coefmem_req),
    .coefmem_we       (coefmem_we),
    .coefmem_addr     (coefmem_addr),
    .coefmem_wdata    (coefmem_wdata),
    .coefmem_rdata    (32'h0400_0c00),
    .cross_req        (cross_req),
    .cross_we         (cross_we),
    .cross_addr       (cross_addr),
    .automem_req      (automem_req),
    .automem_we       (automem_we),
    .automem_addr     (automem_addr),
    .automem_wdata    (automem_wdata),
    .twiddle_req      (twiddle_req),
    .twiddle_we       (twiddle_we),
    .twiddle_addr     (twiddle_addr),
    .twiddle_wdata    (twiddle_wdata),
    .twiddle_rdata    (32'h7fff_0000),
    .rf_raddr0        (rf_raddr[0]),
    .rf_raddr1        (rf_raddr[1]),
    .rf_raddr2        (rf_raddr[2]),
    .rf_raddr3        (rf_raddr[3]),
    .rf_raddr4        (rf_raddr[4]),
    .rf_raddr5        (rf_raddr[5]),
    .rf_rdata4        (32'h0001_0002),
    .rf_rdata5        (32'h0003_0004),
    .rf_we0           (rf_we[0]),
    .rf_waddr0        (rf_waddr[0]),
    .rf_we1           (rf_we[1]),
    .rf_waddr1        (rf_waddr[1]),
    .rf_we2           (rf_we[2]),
    .rf_waddr2        (rf_waddr[2]),
    .rf_wdata2        (rf_wdata2),
    .rf_we3           (rf_we[3]),
    .rf_waddr3        (rf_waddr[3]),
    .rf_wdata3        (rf_wdata3),
    .bf_op            (bf_op),
    .bf_zero_a        (bf_zero_a),
    .bf_twiddle       (bf_twiddle),
    .bf_negate        (bf_negate),
    .sp_phase         (sp_phase),
    .sp_bin_start     (sp_bin_start),
    .sp_adapt         (sp_adapt),
    .sp_first         (sp_first),
    .sp_copy          (sp_copy),
    .sp_shift         (sp_shift),
    .sp_floor         (sp_floor),
    .sp_auto_wdata    (32'h00c0_ffee),
    .sp_coef_wdata    (32'h0123_0456),
    .sp_coef_update_ok(sp_coef_update_ok)
  );

  //--------------------------------------------------------------------------
  // Stimulus helpers

  int          cycle = 0;
  int          errors = 0;
  int          step_errors = 0;
  int          checked = 0;
  logic [31:0] random_state = 32'h1f2e_3d4c;
  bit          streams_on = 1'b0;
  bit          host_on = 1'b0;
  bit          host_busy = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Show the first few errors of every step
  task automatic report_error(input string text);
    errors++;
    step_errors++;
    if (step_errors <= REPORT_LIMIT) begin
      $display("sequencer_tb: cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic step(input string text);
    $display("sequencer_tb: %s", text);
    step_errors = 0;
  endtask

  // Occupy the reference and composite memories as the streams do
  always @(posedge clk) begin
    #1;
    ref_busy = streams_on && rst_n === 1'b1 && init_done === 1'b1 && next_random() % 35 == 0;
    cmp_busy = streams_on && rst_n === 1'b1 && init_done === 1'b1 && next_random() % 35 == 0;
    sp_coef_update_ok = next_random() % 4 != 0;
  end

  // Clear pending commits once the sequencer takes them
  always @(posedge clk) begin
    if (p_take === 1'b1) begin
      p_pending <= 1'b0;
    end
    if (a_take === 1'b1) begin
      a_pending <= 1'b0;
    end
  end

  task automatic commit_window(input bit adapt, input int window, input int tag);
    a_adapt = adapt;
    a_window = 16'(window);
    a_shift = 4'd3;
    a_floor = 32'd16;
    a_tag = tag;
    a_pending = 1'b1;
  endtask

  task automatic commit_copy(input int tag);
    p_copy = 1'b1;
    p_drift_valid = 1'b0;
    p_ramp = 32'h0080_0000;
    p_tag = tag;
    p_pending = 1'b1;
  endtask

  task automatic release_block();
    released = released + 32'd1;
  endtask

  task automatic wait_blocks(input int count);
    int waited;
    int limit;
    waited = 0;
    limit = BLOCK_TIMEOUT * (count - int'(blocks_done));
    while (blocks_done !== 32'(count)) begin
      tick();
      waited++;
      if (waited > limit) begin
        report_error($sformatf("block %0d did not finish within %0d cycles", count - 1, waited));
        finish_test();
      end
    end
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (init_done !== 1'b1) begin
      tick();
      waited++;
      if (waited > 2000) begin
        report_error("the initialization pass did not end");
        finish_test();
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Register port accesses to the coefficients

  int host_reads = 0;
  int host_writes = 0;
  int host_refused = 0;

  task automatic host_access(input bit write, input logic [8:0] index, input logic [31:0] data);
    int waited;
    coef_we = write;
    coef_index = index;
    coef_wdata = data;
    coef_req = 1'b1;
    waited = 0;
    while (coef_ack !== 1'b1) begin
      tick();
      waited++;
      if (waited > BLOCK_TIMEOUT) begin
        report_error("a coefficient access was never acknowledged");
        finish_test();
      end
    end
    if (!write) begin
      host_reads++;
    end else if (coef_refused === 1'b1) begin
      host_refused++;
    end else begin
      host_writes++;
    end
    tick();
    coef_req = 1'b0;
  endtask

  // Make random host accesses in the background while allowed
  initial begin
    logic [31:0] draw;
    coef_req = 1'b0;
    coef_we = 1'b0;
    coef_index = 9'd0;
    coef_wdata = 32'd0;
    forever begin
      if (host_on && rst_n === 1'b1) begin
        host_busy = 1'b1;
        draw = next_random();
        host_access(draw[0], draw[9:1], next_random());
        host_busy = 1'b0;
        tick(40 + next_random() % 300);
      end else begin
        tick();
      end
    end
  end

  task automatic stop_host();
    host_on = 1'b0;
    while (host_busy) begin
      tick();
    end
  endtask

  //--------------------------------------------------------------------------
  // Request checks, sampled in the middle of every cycle

  bit          checking = 1'b0;
  bit          init_checked = 1'b0;
  bit [255:0]  init_ref_seen;
  bit [511:0]  init_coef_seen;
  bit [255:0]  init_twiddle_seen;

  int          host_requests = 0;

  bit          in_pass = 1'b0;
  int          pass_block;
  bit          pass_adapt;
  bit          pass_copy;
  bit          pass_last;
  int          window_position = 0;
  int          active_window = 0;
  bit [511:0]  coef_read_seen;
  bit [511:0]  coef_write_seen;
  bit [511:0]  auto_read_seen;
  bit [511:0]  auto_write_seen;
  int          coef_reads;
  int          coef_writes;
  int          auto_reads;
  int          auto_writes;
  int          cross_requests;

  int          plain_passes = 0;
  int          copy_passes = 0;
  int          adapt_passes = 0;
  int          update_passes = 0;
  int          idle_cycles = 0;
  int          reset_cycles = 0;
  int          copy_errors = 0;

  // Reduce rather than use $isunknown, which Icarus gets wrong on a concatenation
  function automatic bit unknown(input logic [15:0] bits);
    return ^bits === 1'bx;
  endfunction

  function automatic bit unknown_request();
    return unknown({eng_ref_req, eng_cmp_req, work0_req, work1_req, coefmem_req, cross_req, automem_req, twiddle_req})
        || (eng_ref_req === 1'b1 && unknown({eng_ref_we, eng_ref_addr}))
        || (eng_cmp_req === 1'b1 && unknown({eng_cmp_we, eng_cmp_addr}))
        || (work0_req === 1'b1 && unknown({work0_we, work0_addr}))
        || (work1_req === 1'b1 && unknown({work1_we, work1_addr}))
        || (coefmem_req === 1'b1 && unknown({coefmem_we, coefmem_addr}))
        || (cross_req === 1'b1 && unknown({cross_we, cross_addr}))
        || (automem_req === 1'b1 && unknown({automem_we, automem_addr}))
        || (twiddle_req === 1'b1 && unknown({twiddle_we, twiddle_addr}));
  endfunction

  function automatic string requests();
    return $sformatf("ref=%b cmp=%b work0=%b work1=%b coef=%b/we %b/addr %0d cross=%b auto=%b/we %b/addr %0d twiddle=%b",
                     eng_ref_req, eng_cmp_req, work0_req, work1_req, coefmem_req, coefmem_we, coefmem_addr,
                     cross_req, automem_req, automem_we, automem_addr, twiddle_req);
  endfunction

  task automatic check_reset();
    reset_cycles++;

    // Allow only the first initialization writes while reset is held
    if (eng_cmp_req || work0_req || work1_req || cross_req || automem_req || twiddle_req
        || (eng_ref_req && !(eng_ref_we && eng_ref_addr == 8'd0))
        || (coefmem_req && !(coefmem_we && coefmem_addr == 9'd0))) begin
      report_error($sformatf("request during reset other than the initialization writes: %s", requests()));
    end
  endtask

  task automatic check_init();
    // Allow only initialization writes to ref, coefficients and twiddles
    if (eng_cmp_req || work0_req || work1_req || cross_req || automem_req) begin
      report_error($sformatf("request during the initialization pass: %s", requests()));
    end
    if (eng_ref_req) begin
      if (!eng_ref_we || init_ref_seen[eng_ref_addr]) begin
        report_error($sformatf("initialization of ref word %0d is not a single write", eng_ref_addr));
      end
      init_ref_seen[eng_ref_addr] = 1'b1;
    end
    if (coefmem_req) begin
      if (!coefmem_we || coefmem_wdata !== 32'd0 || init_coef_seen[coefmem_addr]) begin
        report_error($sformatf("initialization of coefficient %0d is not a single write of zero", coefmem_addr));
      end
      init_coef_seen[coefmem_addr] = 1'b1;
    end
    if (twiddle_req) begin
      if (!twiddle_we || init_twiddle_seen[twiddle_addr]) begin
        report_error($sformatf("initialization of twiddle %0d is not a single write", twiddle_addr));
      end
      init_twiddle_seen[twiddle_addr] = 1'b1;
    end
  endtask

  task automatic finish_init();
    if (!(&init_ref_seen) || !(&init_coef_seen) || !(&init_twiddle_seen)) begin
      report_error($sformatf("the initialization pass missed words: ref %0d of 256, coefficients %0d of 512, twiddles %0d of 256",
                      $countones(init_ref_seen), $countones(init_coef_seen), $countones(init_twiddle_seen)));
    end
    $display("sequencer_tb: initialization pass wrote %0d ref words, %0d coefficients and %0d twiddles",
             $countones(init_ref_seen), $countones(init_coef_seen), $countones(init_twiddle_seen));
  endtask

  task automatic start_pass();
    in_pass = 1'b1;
    pass_block = processing_block;
    pass_adapt = sp_adapt;
    pass_copy = sp_copy;
    if (sp_adapt) begin
      window_position = sp_first ? 0 : window_position + 1;
    end
    pass_last = sp_adapt && window_position == active_window;
    coef_read_seen = '0;
    coef_write_seen = '0;
    auto_read_seen = '0;
    auto_write_seen = '0;
    coef_reads = 0;
    coef_writes = 0;
    auto_reads = 0;
    auto_writes = 0;
    cross_requests = 0;
    if (sp_adapt && sp_copy) begin
      report_error($sformatf("block %0d both adapts and copies", pass_block));
    end
  endtask

  task automatic check_pass_cycle();
    // Host accesses must wait for the end of the pass
    if (coef_ack) begin
      report_error("a coefficient access completed inside the spectral pass");
    end

    // Coefficient memory: W reads, copy writes, and updates once the bin's accumulation is written
    if (coefmem_req) begin
      if (!coefmem_we) begin
        if (pass_copy || coef_read_seen[coefmem_addr]) begin
          report_error($sformatf("block %0d: coefficient read of bin %0d is not in the schedule", pass_block, coefmem_addr));
        end
        coef_read_seen[coefmem_addr] = 1'b1;
        coef_reads++;
      end else begin
        if (coef_write_seen[coefmem_addr]) begin
          report_error($sformatf("block %0d: second coefficient write of bin %0d", pass_block, coefmem_addr));
        end else if (pass_copy ? !auto_read_seen[coefmem_addr] : !(pass_last && auto_write_seen[coefmem_addr] && sp_coef_update_ok)) begin
          report_error($sformatf("block %0d: coefficient write of bin %0d is not in the schedule", pass_block, coefmem_addr));
        end
        coef_write_seen[coefmem_addr] = 1'b1;
        coef_writes++;
      end
    end

    // Auto-spectrum memory: accumulation or the host coefficients of a copy
    if (automem_req) begin
      if (!automem_we) begin
        if (!(pass_adapt || pass_copy) || auto_read_seen[automem_addr]) begin
          report_error($sformatf("block %0d: auto-spectrum read of bin %0d is not in the schedule", pass_block, automem_addr));
        end
        auto_read_seen[automem_addr] = 1'b1;
        auto_reads++;
      end else begin
        if (!pass_adapt || !auto_read_seen[automem_addr] || auto_write_seen[automem_addr]) begin
          report_error($sformatf("block %0d: auto-spectrum write of bin %0d is not in the schedule", pass_block, automem_addr));
        end
        auto_write_seen[automem_addr] = 1'b1;
        auto_writes++;
      end
    end

    // Cross-spectrum memory follows the auto-spectrum while adapting
    if (cross_req) begin
      cross_requests++;
    end
    if (pass_adapt ? (cross_req !== automem_req || (cross_req && (cross_we !== automem_we || cross_addr !== automem_addr)))
                   : cross_req) begin
      report_error($sformatf("block %0d: cross-spectrum request does not match the auto-spectrum: %s", pass_block, requests()));
    end
  endtask

  task automatic finish_pass();
    string kind;
    in_pass = 1'b0;
    kind = pass_copy ? "copy" : pass_adapt ? (pass_last ? "adapt, last of window" : "adapt") : "plain";
    $display("sequencer_tb: block %0d spectral pass (%s): coefficients %0d reads %0d writes, auto-spectrum %0d reads %0d writes, cross %0d",
             pass_block, kind, coef_reads, coef_writes, auto_reads, auto_writes, cross_requests);

    // Compare the totals with the schedule of this kind of block
    if (pass_copy) begin
      if (coef_reads != 0 || coef_writes != BINS || auto_reads != BINS || auto_writes != 0 || cross_requests != 0) begin
        report_error($sformatf("block %0d: a copy pass must read 512 host coefficients and write 512 coefficients", pass_block));
      end
      copy_passes++;
    end else if (pass_adapt) begin
      if (coef_reads != BINS || auto_reads != BINS || auto_writes != BINS || cross_requests != 2 * BINS) begin
        report_error($sformatf("block %0d: an adapting pass must read every coefficient and read and write every bin", pass_block));
      end
      if (pass_last ? coef_writes == 0 : coef_writes != 0) begin
        report_error($sformatf("block %0d: %0d coefficient updates in a block that is %0sthe last of its window",
                        pass_block, coef_writes, pass_last ? "" : "not "));
      end
      adapt_passes++;
      if (pass_last) begin
        update_passes++;
      end
    end else begin
      if (coef_reads != BINS || coef_writes != 0 || auto_reads != 0 || auto_writes != 0 || cross_requests != 0) begin
        report_error($sformatf("block %0d: a plain pass must read every coefficient and nothing else", pass_block));
      end
      plain_passes++;
    end
  endtask

  task automatic check_outside_pass();
    // Keep cross and auto-spectrum off, except a host coefficient write
    if (cross_req) begin
      report_error($sformatf("cross-spectrum request outside the spectral pass: %s", requests()));
    end
    if (coef_req !== 1'b1) begin
      host_requests = 0;
    end
    if (automem_req !== (coef_ack && coef_we && !coef_refused)) begin
      report_error($sformatf("auto-spectrum request outside the spectral pass without a host write: %s", requests()));
    end else if (automem_req && (!automem_we || automem_addr !== coef_index || automem_wdata !== coef_wdata)) begin
      report_error($sformatf("host write to bin %0d reached the auto-spectrum memory as we %b, bin %0d", coef_index, automem_we, automem_addr));
    end

    // Only a host read may use the coefficient memory
    if (coefmem_req) begin
      if (!(coef_req && !coef_we && !coef_ack && host_requests == 0) || coefmem_we || coefmem_addr !== coef_index) begin
        report_error($sformatf("coefficient request outside the spectral pass without a host read: %s", requests()));
      end
      host_requests++;
    end
    if (coef_ack && !coef_we && host_requests != 1) begin
      report_error($sformatf("host read of coefficient %0d made %0d memory requests", coef_index, host_requests));
    end

    // Deselect every memory between blocks
    if (released === blocks_done) begin
      idle_cycles++;
      if (eng_ref_req || eng_cmp_req || work0_req || work1_req || twiddle_req) begin
        report_error($sformatf("request with no block to process: %s", requests()));
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (unknown_request()) begin
        report_error($sformatf("unknown memory request: %s", requests()));
      end
      if (rst_n !== 1'b1) begin
        check_reset();
        in_pass = 1'b0;
        init_checked = 1'b0;
        init_ref_seen = '0;
        init_coef_seen = '0;
        init_twiddle_seen = '0;
      end else if (init_done !== 1'b1) begin
        check_init();
      end else begin
        if (!init_checked) begin
          finish_init();
          init_checked = 1'b1;
        end
        if (eng_ref_req && eng_ref_we || twiddle_req && twiddle_we) begin
          report_error($sformatf("write to ref or twiddles after the initialization pass: %s", requests()));
        end
        if (a_take) begin
          active_window = a_window;
        end
        if (copy_error) begin
          copy_errors++;
        end
        if (sp_phase === 1'b1) begin
          if (!in_pass) begin
            start_pass();
          end
          check_pass_cycle();
        end else begin
          if (in_pass) begin
            finish_pass();
          end
          check_outside_pass();
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Test sequence

  task automatic finish_test();
    $display("sequencer_tb: %0d cycles checked, %0d in reset, %0d idle", checked, reset_cycles, idle_cycles);
    $display("sequencer_tb: spectral passes: %0d plain, %0d copy, %0d adapting (%0d with updates)",
             plain_passes, copy_passes, adapt_passes, update_passes);
    $display("sequencer_tb: host accesses: %0d reads, %0d writes, %0d refused, %0d copies refused",
             host_reads, host_writes, host_refused, copy_errors);
    if (plain_passes < 2 || copy_passes < 1 || adapt_passes < 3 || update_passes < 2
        || host_reads < 1 || host_writes < 1 || host_refused < 1 || copy_errors < 1) begin
      report_error("the sequence did not reach every kind of pass and host access");
    end
    if (errors == 0) begin
      $display("sequencer_tb: PASS");
    end else begin
      $display("sequencer_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    released = 32'd0;
    p_pending = 1'b0;
    a_pending = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n = 1'bx;
    released = 32'd0;
    ref_busy = 1'b0;
    cmp_busy = 1'b0;
    sp_coef_update_ok = 1'b1;
    p_pending = 1'b0;
    p_tag = 32'd0;
    p_drift_valid = 1'b0;
    p_drift = 32'd0;
    p_copy = 1'b0;
    p_ramp = 32'd0;
    a_pending = 1'b0;
    a_tag = 32'd0;
    a_adapt = 1'b0;
    a_window = 16'd0;
    a_shift = 4'd0;
    a_floor = 32'd0;
    #1;
    checking = 1'b1;

    // Power up in reset and idle after the initialization pass
    step("power-up reset");
    reset_core(10);
    wait_init();
    tick();
    step("idle after the initialization pass");
    tick(300);

    // Load host coefficients while adaptation is stopped
    host_on = 1'b1;
    tick(3000);
    streams_on = 1'b1;

    // Plain block, then a copy of the host coefficients
    step("plain block and copy block");
    commit_copy(1);
    tick(4);
    release_block();
    release_block();
    wait_blocks(2);

    // Adapt in windows of two blocks, with a copy refused while adapting
    step("adaptation in windows of two blocks");
    commit_window(1'b1, 1, 2);
    tick(4);
    release_block();
    release_block();
    wait_blocks(3);
    commit_copy(3);
    tick(4);
    release_block();
    release_block();
    wait_blocks(6);

    // Stop adaptation at the window boundary
    step("adaptation stopped");
    commit_window(1'b0, 0, 6);
    tick(4);
    release_block();
    wait_blocks(7);
    tick(500);

    // Reset the core while a coefficient read is in flight
    step("core reset in a coefficient read of the spectral pass");
    stop_host();
    release_block();
    while (!(sp_phase === 1'b1 && coefmem_req === 1'b1 && coefmem_we === 1'b0)) begin
      tick();
    end
    tick(100);
    while (coefmem_req !== 1'b1) begin
      tick();
    end
    $display("sequencer_tb: reset asserted in the read of coefficient %0d of block %0d", coefmem_addr, processing_block);
    reset_core(10);
    wait_init();
    tick();
    step("idle after the second initialization pass");
    tick(300);

    // Adapt with windows of one block, then run a plain block
    step("adaptation in windows of one block");
    host_on = 1'b1;
    commit_window(1'b1, 0, 0);
    tick(4);
    release_block();
    wait_blocks(1);
    commit_window(1'b0, 0, 1);
    tick(4);
    release_block();
    wait_blocks(2);
    tick(200);
    stop_host();
    finish_test();
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    report_error("time-out");
    finish_test();
  end

endmodule
