// Request queue of one west channel. The oldest two requests sit in the M register,
// where their hashed index is compared with the match table, and the I register,
// where the arbiter sees them. The rest wait in the register file. A request that
// finds the queue empty goes from the input register straight to M, so it reaches
// I two cycles after capture.
module hake_request_queue
  import hake_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Input register
  input  logic                          push_valid,
  input  logic [63:0]                   push_data,

  // M register
  output logic [INDEX_BITS-1:0]         stage_m_index,
  input  logic                          stage_m_conflict,

  // I register
  output logic                          stage_i_valid,
  output logic                          stage_i_blocked,
  output logic [INDEX_BITS-1:0]         stage_i_index,
  output logic [11:0]                   stage_i_key,
  output logic [OPCODE_BITS-1:0]        stage_i_opcode,
  output logic [CACHE_ID_BITS-1:0]      stage_i_cache_id,
  output logic [RTAG_BITS-1:0]          stage_i_rtag,
  output logic [TAG_BITS-1:0]           stage_i_tag,
  input  logic                          stage_i_conflict,
  input  logic                          issue,

  // BIST
  input  logic                          bist_sel,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic                          bist_compare,
  input  logic                          bist_pattern,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_clear,
  output logic                          bist_fail
);

  logic                                 stage_m_valid;
  logic [63:0]                          stage_m_request;
  logic                                 stage_i_free;
  logic                                 stage_m_free;
  logic                                 stage_m_moves;

  assign stage_i_free = ~stage_i_valid | issue;
  assign stage_m_free = ~stage_m_valid | stage_i_free;
  assign stage_m_moves = stage_m_valid & stage_i_free;

  // Register file pointers
  logic [5:0]                           write_pointer;
  logic [5:0]                           read_pointer;
  logic                                 stored;
  logic                                 fetched;
  logic                                 take_fetched;
  logic                                 bypass;
  logic                                 push_stored;
  logic                                 func_read;
  logic [63:0]                          ram_rdata;

  // Credits bound the queue to 64 requests. At most 63 are then stored while one
  // waits in the input register, and equal pointers mean empty.
  assign stored = write_pointer != read_pointer;
  assign take_fetched = fetched & stage_m_free;
  assign bypass = push_valid & ~stored & ~fetched & stage_m_free;
  assign push_stored = push_valid & ~bypass;

  // The macro holds its read data until the next read. A fetched word that M
  // cannot take yet waits at the macro output, and no read is made meanwhile.
  assign func_read = stored & (~fetched | stage_m_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetched <= 1'b0;
    end else begin
      write_pointer <= push_stored ? write_pointer + 6'd1 : write_pointer;
      read_pointer <= func_read ? read_pointer + 6'd1 : read_pointer;
      fetched <= func_read | (fetched & ~stage_m_free);
    end
  end

  // M register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_m_valid <= 1'b0;
    end else begin
      stage_m_valid <= take_fetched | bypass | (stage_m_valid & ~stage_m_moves);
    end
  end

  // The source depends only on the queue state, and the issue only enables the load
  always_ff @(posedge clk) begin
    if (take_fetched | bypass) begin
      stage_m_request <= fetched ? ram_rdata : push_data;
    end
  end

  assign stage_m_index = line_index(stage_m_request[LINE_BITS-1:0]);

  // I register, with the conflict flag of the compare made a cycle earlier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_i_valid <= 1'b0;
    end else begin
      stage_i_valid <= stage_m_moves | (stage_i_valid & ~issue);
    end
  end

  always_ff @(posedge clk) begin
    stage_i_blocked <= stage_m_moves ? stage_m_conflict : stage_i_conflict;
  end

  always_ff @(posedge clk) begin
    if (stage_m_moves) begin
      stage_i_opcode <= stage_m_request[63:60];
      stage_i_cache_id <= stage_m_request[59:56];
      stage_i_rtag <= stage_m_request[55:46];
      stage_i_tag <= stage_m_request[LINE_BITS-1:INDEX_BITS];
      stage_i_index <= stage_m_index;
    end
  end

  assign stage_i_key = stage_i_tag[11:0];

  // Storage. Every captured request is written, bypassed or not, to keep the write
  // enable off the issue path. A bypassed word is simply overwritten later.
  logic                                 ram_read;
  logic [5:0]                           ram_raddr;
  logic                                 ram_write;
  logic [5:0]                           ram_waddr;
  logic [63:0]                          ram_wdata;

  hake_regfile_collar #(
    .ADDR_BITS(6),
    .DATA_BITS(64)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_sel(bist_sel),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_pattern(bist_pattern),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .func_read(func_read),
    .func_raddr(read_pointer),
    .func_write(push_valid),
    .func_waddr(write_pointer),
    .func_wdata(push_data),
    .ram_read(ram_read),
    .ram_raddr(ram_raddr),
    .ram_write(ram_write),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata)
  );

  hake_queue_ram u_ram (
    .clk(clk),
    .read(ram_read),
    .raddr(ram_raddr),
    .rdata(ram_rdata),
    .write(ram_write),
    .waddr(ram_waddr),
    .wdata(ram_wdata)
  );

  // Checks
  bit checks_armed;

  hake_check_arm u_check_arm (
    .clk(clk),
    .rst_n(rst_n),
    .armed(checks_armed)
  );

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push_stored && !func_read && 6'(write_pointer - read_pointer) == 6'd63))
        else $error("request queue overflow");
      assert (!(issue && !stage_i_valid)) else $error("issue from an empty I register");
    end
  end

endmodule
