// BIST controller: March C- broadcast to every macro of the block.
// A start waits until every slice has finished its sweep, raises the collar
// select with two quiet cycles on each side, runs the six March elements over
// 256 addresses at one operation per cycle, and drops the select again. The
// run is done when the sweep that follows has ended in every slice.
module hake_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  init_done,

  // Broadcast
  output logic        bist_sel,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_compare,
  output logic        bist_pattern,
  output logic [7:0]  bist_addr,
  output logic        bist_clear,

  // Results
  output logic        busy,
  output logic        done,
  output logic [11:0] cycles
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    ENTER,
    MARCH,
    LEAVE,
    SWEEP
  } phase_t;

  phase_t phase;
  logic guard;
  logic [2:0] element;
  logic [7:0] address;
  logic step;
  logic all_init_done;

  assign all_init_done = init_done == 4'hF;

  // March position: elements 0 and 5 have one operation per address, the
  // others a read and a write
  logic last_step;
  logic last_address;
  logic march_end;

  assign last_step = element == 3'd0 || element == 3'd5 || step;
  assign last_address = address == 8'hFF;
  assign march_end = last_step && last_address && element == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      guard <= 1'b0;
      element <= '0;
      address <= '0;
      step <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          element <= '0;
          if (start) begin
            phase <= ARM;
          end
        end
        ARM: begin
          if (all_init_done) begin
            guard <= !guard;
            if (guard) begin
              phase <= ENTER;
            end
          end
        end
        ENTER: begin
          guard <= !guard;
          if (guard) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          step <= !last_step;
          if (last_step) begin
            address <= address + 1'b1;
          end
          if (last_step && last_address) begin
            element <= element + 1'b1;
          end
          if (march_end) begin
            phase <= LEAVE;
          end
        end
        LEAVE: begin
          guard <= !guard;
          if (guard) begin
            phase <= SWEEP;
          end
        end
        default: begin
          if (all_init_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Operation of the current position
  logic down;
  logic write;
  logic pattern;

  assign down = element >= 3'd3;
  assign write = element == 3'd0 || step;
  assign pattern = element != 3'd0 && element != 3'd5 && (step ^ !element[0]);

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      bist_pattern <= 1'b0;
      bist_addr <= '0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= phase == ENTER || phase == MARCH || phase == LEAVE;
      bist_valid <= phase == MARCH;
      bist_write <= write;
      bist_compare <= !write;
      bist_pattern <= pattern;
      bist_addr <= down ? ~address : address;
      bist_clear <= start;
    end
  end

  // Results
  assign busy = phase != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      cycles <= '0;
    end else if (start) begin
      done <= 1'b0;
      cycles <= '0;
    end else if (busy) begin
      done <= phase == SWEEP && all_init_done;
      cycles <= cycles + 1'b1;
    end
  end

  // Checks
  bit checks_armed;

  hake_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  start_while_busy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !start || phase == IDLE);

endmodule
