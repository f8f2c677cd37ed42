// ============================================================================
// wcb_part_mbist.sv : March C- sequencer for the partition macros
// ============================================================================
module wcb_part_mbist #(
  parameter int UNITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             done,
  output logic             fail,

  // Broadcast to every lane and mask port
  output logic             bist_en,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [5:0]       bist_addr,
  output logic             bist_bit,
  output logic             bist_cmp,
  output logic             bist_exp,
  input  logic [UNITS-1:0] bist_fail
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // 0: any order (w0)   1: up (r0, w1)    2: up (r1, w0)
  // 3: down (r0, w1)    4: down (r1, w0)  5: any order (r0)
  logic       running;
  logic [2:0] element;
  logic       write_step;
  logic [5:0] address;
  logic [1:0] settle_count;
  logic       draining;

  logic       has_read;
  logic       has_write;
  logic       going_down;
  logic       read_value;
  logic       last_address;
  logic       element_done;
  logic       step_done;

  assign has_read     = element != 3'd0;
  assign has_write    = element != 3'd5;
  assign going_down   = (element == 3'd3) | (element == 3'd4);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign last_address = going_down ? (address == 6'd0) : (address == 6'd63);
  assign step_done    = write_step | ~has_write;
  assign element_done = step_done & last_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      element    <= 3'd0;
      write_step <= 1'b1;
      address    <= 6'd0;
    end else if (start) begin
      running    <= 1'b1;
      element    <= 3'd0;
      write_step <= 1'b1;
      address    <= 6'd0;
    end else if (running) begin
      if (element_done) begin
        running    <= element != 3'd5;
        element    <= element + 3'd1;
        write_step <= 1'b0;
        address    <= ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;
      end else if (step_done) begin
        write_step <= ~has_read;
        address    <= going_down ? (address - 6'd1) : (address + 6'd1);
      end else begin
        write_step <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------
  // Element 0 writes only, so its first step is a write.
  assign bist_ce   = running;
  assign bist_we   = running & write_step;
  assign bist_addr = address;
  assign bist_bit  = (element == 3'd1) | (element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (start) begin
      bist_en <= 1'b1;
    end else if (draining & (settle_count == 2'd0)) begin
      bist_en <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmp <= 1'b0;
    end else begin
      bist_cmp <= running & ~write_step;
    end
  end

  always_ff @(posedge clk) begin
    bist_exp <= read_value;
  end

  // The last compare lands one cycle after the last read and its fail two,
  // so the result is taken three cycles after the sequence ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      settle_count <= 2'd0;
    end else if (start) begin
      draining    <= 1'b0;
      settle_count <= 2'd0;
    end else if (running & element_done & (element == 3'd5)) begin
      draining    <= 1'b1;
      settle_count <= 2'd2;
    end else if (draining & (settle_count != 2'd0)) begin
      settle_count <= settle_count - 2'd1;
    end else begin
      draining    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (draining & (settle_count == 2'd0)) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (bist_en & (|bist_fail)) begin
      fail <= 1'b1;
    end
  end

endmodule
