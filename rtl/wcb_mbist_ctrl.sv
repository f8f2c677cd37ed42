// ============================================================================
// wcb_mbist_ctrl.sv : top March C- sequencer and MBIST status
// ============================================================================
module wcb_mbist_ctrl
  import wcb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Requests
  input  logic              cmd_start,
  input  logic              mbist_start,

  // Slot from the power controller
  output logic              request,
  input  logic              go,
  output logic              finish,

  // Partition sequencers, after the clamps
  output logic              part_start,
  input  logic [3:0]        part_done,
  input  logic [3:0]        part_fail,

  // FIFO register files
  output logic              bist_en,
  output logic              bist_wen,
  output logic [5:0]        bist_waddr,
  output logic [63:0]       bist_wdata,
  output logic              bist_ren,
  output logic [5:0]        bist_raddr,
  input  logic [FIFO_W-1:0] bist_rdata,

  // Status
  output logic              done,
  output logic              fail,
  output logic              busy,
  output logic [3:0]        part_fail_seen,
  output logic              fifo_fail,

  // Result pins
  output logic              mbist_done,
  output logic              mbist_fail
);

  // March C- elements:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] MARCH = 2'd1;
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] WAIT  = 2'd3;

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic       pin_q;
  logic       pin_seen;
  logic       pin_rise;
  logic       pending;
  logic       accept;
  logic [1:0] mode;

  // Results clear when a request is taken, so a request that waits for the
  // partitions to power on never shows the previous result.
  assign pin_rise = pin_q & ~pin_seen;
  assign accept   = (cmd_start | pin_rise) & (mode == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_q    <= 1'b0;
      pin_seen <= 1'b0;
      pending  <= 1'b0;
    end else begin
      pin_q    <= mbist_start;
      pin_seen <= pin_q;
      if (go) begin
        pending <= 1'b0;
      end else if (accept) begin
        pending <= 1'b1;
      end
    end
  end

  assign request = pending;
  assign busy    = pending | (mode != IDLE);

  // ==========================================================================
  // Partition results
  // ==========================================================================
  // Results cross the die from the partition row in two stages.
  logic [3:0] done_arrived;
  logic [3:0] fail_arrived;
  logic [3:0] done_seen;
  logic [3:0] fail_seen;

  always_ff @(posedge clk) begin
    done_arrived <= part_done;
    fail_arrived <= part_fail;
    done_seen    <= done_arrived;
    fail_seen    <= fail_arrived;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [2:0] element;
  logic [5:0] address;
  logic       write_phase;
  logic       descending;
  logic       read_bit;
  logic       write_bit;
  logic       element_reads;
  logic       element_writes;
  logic       address_last;
  logic       step_done;
  logic       start_q;

  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign element_reads  = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_bit       = (element == 3'd2) | (element == 3'd4);
  assign write_bit      = (element == 3'd1) | (element == 3'd3);
  assign address_last   = descending ? (address == 6'd0) : (address == 6'd63);

  // Elements with a read and a write take two cycles per address.
  assign step_done = ~(element_reads & element_writes) | write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode        <= IDLE;
      element     <= 3'd0;
      address     <= 6'd0;
      write_phase <= 1'b0;
      start_q     <= 1'b0;
    end else begin
      start_q <= go;
      case (mode)
        IDLE: begin
          if (go) begin
            mode        <= MARCH;
            element     <= 3'd0;
            address     <= 6'd0;
            write_phase <= 1'b0;
          end
        end
        MARCH: begin
          write_phase <= (element_reads & element_writes) & ~write_phase;
          if (step_done) begin
            if (address_last) begin
              if (element == LAST_ELEMENT) begin
                mode <= CHECK;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
              end
            end else if (descending) begin
              address <= address - 6'd1;
            end else begin
              address <= address + 6'd1;
            end
          end
        end
        CHECK: begin
          mode <= WAIT;
        end
        default: begin
          if (&done_seen) begin
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Register-file ports
  // ==========================================================================
  logic march;

  assign march      = mode == MARCH;
  assign bist_en    = march | (mode == CHECK);
  assign bist_ren   = march & element_reads & ~write_phase;
  assign bist_wen   = march & element_writes & (write_phase | ~element_reads);
  assign bist_raddr = address;
  assign bist_waddr = address;
  assign bist_wdata = {64{write_bit}};
  assign part_start = start_q;

  // ==========================================================================
  // Compare and status
  // ==========================================================================
  // Read data is compared in the cycle after the read, as the register file
  // output is valid then. Each register file is reduced on its own and the
  // six results are combined a cycle later.
  localparam int BANKS = FIFO_W / 64;

  logic             compare;
  logic             expect_bit;
  logic             bank_compare;
  logic [BANKS-1:0] bank_mismatch;
  logic             mismatch;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_mismatch[b] <= expect_bit ? ~(&bist_rdata[64*b +: 64]) : (|bist_rdata[64*b +: 64]);
    end
  end

  assign mismatch = |bank_mismatch;

  // The result pins have half a period outside the block, so they come from
  // their own flops with the ports as their only loads.
  (* keep *) logic done_pin;
  (* keep *) logic fail_pin;

  // The partitions finish long after the 640-cycle top March, so their done
  // bits from any earlier run have dropped before WAIT reads them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare        <= 1'b0;
      bank_compare   <= 1'b0;
      expect_bit     <= 1'b0;
      fifo_fail      <= 1'b0;
      part_fail_seen <= 4'b0000;
      done           <= 1'b0;
      fail           <= 1'b0;
      done_pin       <= 1'b0;
      fail_pin       <= 1'b0;
      finish         <= 1'b0;
    end else begin
      compare      <= bist_ren;
      bank_compare <= compare;
      expect_bit   <= read_bit;
      finish       <= 1'b0;
      if (accept) begin
        fifo_fail      <= 1'b0;
        part_fail_seen <= 4'b0000;
        done           <= 1'b0;
        fail           <= 1'b0;
        done_pin       <= 1'b0;
        fail_pin       <= 1'b0;
      end else begin
        if (bank_compare && mismatch) begin
          fifo_fail <= 1'b1;
        end
        if (mode == WAIT && (&done_seen)) begin
          part_fail_seen <= fail_seen;
          done           <= 1'b1;
          fail           <= fifo_fail | (|fail_seen);
          done_pin       <= 1'b1;
          fail_pin       <= fifo_fail | (|fail_seen);
          finish         <= 1'b1;
        end
      end
    end
  end

  assign mbist_done = done_pin;
  assign mbist_fail = fail_pin;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks start once the reset has been low for eight cycles, because
  // a random or all-ones start state holds no meaning before it has acted.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], ~rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) done_pin == done && fail_pin == fail);

endmodule
