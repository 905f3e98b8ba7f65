// Core register block
module dcr_core_regs (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         req,
  input  logic         bridge_rst_n,
  input  logic [5:0]   req_addr,
  input  logic         req_write,
  input  logic [23:0]  req_wdata,
  input  logic [127:0] req_kdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         core_in_reset,

  output logic [5:0]   read_addr,
  output logic         motion_read_strobe,
  output logic         sched_read_strobe,
  output logic         line_read_strobe,
  input  logic [31:0]  motion_read_word,
  input  logic         motion_read_valid,
  input  logic [31:0]  sched_read_word,
  input  logic         sched_read_valid,
  input  logic [31:0]  line_read_word,
  input  logic         line_read_valid,

  output logic         swath_start,
  output logic         bist_start,
  output logic [19:0]  nominal,
  output logic [19:0]  out_pitch,
  output logic [15:0]  phase_scale,
  output logic [15:0]  shifts,
  output logic [23:0]  th0,
  output logic [23:0]  th1,
  output logic [23:0]  th2,

  input  logic         ctab_allow,
  output logic         ctab_we,
  output logic [6:0]   ctab_addr,
  output logic [63:0]  ctab_data,
  output logic         kernel_write_pending
);

  localparam logic [5:0] CTRL        = 6'd16;
  localparam logic [5:0] CORE_STATUS = 6'd17;
  localparam logic [5:0] NOMINAL     = 6'd18;
  localparam logic [5:0] OUT_PITCH   = 6'd19;
  localparam logic [5:0] PHASE_SCALE = 6'd20;
  localparam logic [5:0] SHIFTS      = 6'd21;
  localparam logic [5:0] TH0         = 6'd22;
  localparam logic [5:0] TH1         = 6'd23;
  localparam logic [5:0] TH2         = 6'd24;
  localparam logic [5:0] KCOMMIT     = 6'd25;
  localparam logic [5:0] DROP_COUNT  = 6'd26;
  localparam logic [5:0] MOT_DROP    = 6'd27;
  localparam logic [5:0] LINE_COUNT  = 6'd28;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_READ,
    ACCESS_ACK
  } access_t;

  access_t      access;
  logic         req_s;
  logic         bridge_rst_n_s;
  logic [15:0]  reset_age;
  logic         toggle_reload;
  logic         drop_request;
  logic         taken_toggle;
  logic [5:0]   access_addr;
  logic         access_write;
  logic [23:0]  access_wdata;
  logic         commit_stall;
  logic         execute;
  logic [127:0] kernel_stage;
  logic [5:0]   kernel_index;
  logic         kernel_valid;
  logic         write_high;

  logic         read_issue;
  logic         core_read_strobe;
  logic         read_take;
  logic [5:0]   read_index;
  logic         read_decoded;
  logic         select_status;
  logic [6:0]   select_low;
  logic [4:0]   select_high;
  logic [31:0]  core_read_word;
  logic         core_read_valid;
  logic [31:0]  read_merge;
  logic         read_done_low;
  logic         read_done_high;

  // Synchronize the bridge side
  dcr_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_s)
  );

  dcr_sync u_bridge_rst_sync (
    .clk (core_clk),
    .d   (bridge_rst_n),
    .q   (bridge_rst_n_s)
  );

  // Flag core reset for the bridge
  always_ff @(posedge core_clk) begin
    core_in_reset <= core_rst;
  end

  // Age the core reset
  // The acknowledge toggle reloads only after 16 cycles of reset. The bridge must see
  // core_in_reset before the reloaded toggle, or it would finish an unprocessed read with OKAY.
  always_ff @(posedge core_clk) begin
    reset_age <= {reset_age[14:0], core_in_reset};
  end

  assign toggle_reload = (core_in_reset & (&reset_age)) | ~bridge_rst_n_s;
  assign drop_request = core_rst | ~bridge_rst_n_s;

  // Follow the request toggle
  always_ff @(posedge core_clk) begin
    if (toggle_reload) begin
      ack <= req_s;
    end else if (~core_in_reset & (access == ACCESS_ACK)) begin
      ack <= taken_toggle;
    end
  end

  // Capture, execute and acknowledge
  always_ff @(posedge core_clk) begin
    if (drop_request) begin
      access <= ACCESS_IDLE;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (~core_in_reset & (req_s != ack)) begin
            access <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (~commit_stall) begin
            access <= access_write ? ACCESS_ACK : ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (read_done_low) begin
            access <= ACCESS_ACK;
          end
        end
        default: begin
          access <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (access == ACCESS_IDLE) begin
      taken_toggle <= req_s;
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // Hold a commit while the previous one waits for the table
  assign commit_stall = access_write & (access_addr == KCOMMIT) & kernel_valid;
  assign execute = ~drop_request & (access == ACCESS_EXECUTE) & ~commit_stall;

  // Write configuration
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      nominal <= 20'h00100;
      out_pitch <= 20'h00100;
      phase_scale <= 16'h0800;
      shifts <= 16'h0000;
      th0 <= 24'hFFFFFF;
      th1 <= 24'hFFFFFF;
      th2 <= 24'hFFFFFF;
    end else if (execute & access_write) begin
      case (access_addr)
        NOMINAL:     nominal <= access_wdata[19:0];
        OUT_PITCH:   out_pitch <= access_wdata[19:0];
        PHASE_SCALE: phase_scale <= access_wdata[15:0];
        SHIFTS:      shifts <= access_wdata[15:0];
        TH0:         th0 <= access_wdata[23:0];
        TH1:         th1 <= access_wdata[23:0];
        TH2:         th2 <= access_wdata[23:0];
        default:     ;
      endcase
    end
  end

  // Pulse the control bits
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swath_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      swath_start <= execute & access_write & (access_addr == CTRL) & access_wdata[0];
      bist_start <= execute & access_write & (access_addr == CTRL) & access_wdata[1];
    end
  end

  // Send the read to the owning units
  // Each unit gets its own strobe, so that synthesis keeps the units' request copies apart.
  assign read_issue = execute & ~access_write;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_read_strobe <= 1'b0;
      motion_read_strobe <= 1'b0;
      sched_read_strobe <= 1'b0;
      line_read_strobe <= 1'b0;
    end else begin
      core_read_strobe <= read_issue & (access_addr >= CTRL) & (access_addr <= KCOMMIT);
      sched_read_strobe <= read_issue & (access_addr == DROP_COUNT);
      motion_read_strobe <= read_issue & ((access_addr == CORE_STATUS) | (access_addr == MOT_DROP));
      line_read_strobe <= read_issue & ((access_addr == CORE_STATUS) | (access_addr >= LINE_COUNT));
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      read_addr <= access_addr;
    end
  end

  // Copy the request into this unit
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_take <= 1'b0;
    end else begin
      read_take <= core_read_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_read_strobe) begin
      read_index <= read_addr;
    end
  end

  // Decode the read address
  // Reset only the low-lane selects. The high-lane copies then differ in logic, so that
  // synthesis keeps both and no select drives more than 16 bits.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_decoded <= 1'b0;
      select_status <= 1'b0;
      select_low <= '0;
    end else begin
      read_decoded <= read_take;
      select_status <= read_take & (read_index == CORE_STATUS);
      select_low <= {7{read_take}} & {read_index == TH2, read_index == TH1, read_index == TH0,
                                      read_index == SHIFTS, read_index == PHASE_SCALE,
                                      read_index == OUT_PITCH, read_index == NOMINAL};
    end
  end

  always_ff @(posedge core_clk) begin
    select_high <= {5{read_take}} & {read_index == TH2, read_index == TH1, read_index == TH0,
                                     read_index == OUT_PITCH, read_index == NOMINAL};
  end

  // Register this unit's read word
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_read_valid <= 1'b0;
    end else begin
      core_read_valid <= read_decoded;
    end
  end

  always_ff @(posedge core_clk) begin
    core_read_word[31:24] <= '0;
    core_read_word[23:16] <= ({8{select_high[0]}} & {4'd0, nominal[19:16]})
                           | ({8{select_high[1]}} & {4'd0, out_pitch[19:16]})
                           | ({8{select_high[2]}} & th0[23:16])
                           | ({8{select_high[3]}} & th1[23:16])
                           | ({8{select_high[4]}} & th2[23:16]);
    core_read_word[15:0] <= ({16{select_low[0]}} & nominal[15:0])
                          | ({16{select_low[1]}} & out_pitch[15:0])
                          | ({16{select_low[2]}} & phase_scale)
                          | ({16{select_low[3]}} & shifts)
                          | ({16{select_low[4]}} & th0[15:0])
                          | ({16{select_low[5]}} & th1[15:0])
                          | ({16{select_low[6]}} & th2[15:0])
                          | {11'd0, select_status & kernel_valid, 4'd0};
  end

  // Merge the unit words
  // Every core address has at least one owner, and the owners of CORE_STATUS answer in the
  // same cycle, so any valid marks the whole word. Two copies of the valid share the load.
  always_ff @(posedge core_clk) begin
    read_merge <= core_read_word | motion_read_word | sched_read_word | line_read_word;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_done_low <= 1'b0;
    end else begin
      read_done_low <= core_read_valid | motion_read_valid | sched_read_valid | line_read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_done_high <= core_read_valid | motion_read_valid | sched_read_valid | line_read_valid;
  end

  // Hold read data for the bridge
  always_ff @(posedge core_clk) begin
    if (read_done_low) begin
      rdata[15:0] <= read_merge[15:0];
    end
    if (read_done_high) begin
      rdata[31:16] <= read_merge[31:16];
    end
  end

  // Stage a committed kernel
  // The record is taken straight from the bridge's held copy, which stays still until the
  // acknowledge of this request has crossed back.
  always_ff @(posedge core_clk) begin
    if (execute & access_write & (access_addr == KCOMMIT)) begin
      kernel_stage <= req_kdata;
      kernel_index <= access_wdata[5:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      kernel_valid <= 1'b0;
      write_high <= 1'b0;
    end else begin
      if (execute & access_write & (access_addr == KCOMMIT)) begin
        kernel_valid <= 1'b1;
      end else if (write_high) begin
        kernel_valid <= 1'b0;
      end
      write_high <= kernel_valid & ~write_high & ctab_allow;
    end
  end

  assign kernel_write_pending = kernel_valid;

  // Broadcast both table words
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctab_we <= 1'b0;
    end else begin
      ctab_we <= (kernel_valid & ~write_high & ctab_allow) | write_high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_high) begin
      ctab_addr <= {kernel_index, 1'b1};
      ctab_data <= kernel_stage[127:64];
    end else begin
      ctab_addr <= {kernel_index, 1'b0};
      ctab_data <= kernel_stage[63:0];
    end
  end

endmodule
