// APB registers, clk_adc side

module dpp_regs
  import dpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic [9:0]  hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output logic        load_request,
  input  logic        load_busy,
  output logic        table_start,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,
  output logic        count_enable,
  output logic        overrun_clear,
  input  logic        ready,
  input  logic        counting,
  input  logic        overrun,
  input  logic [2:0]  current_slot,
  input  logic [3:0]  records_waiting,
  input  logic [15:0] frame_number
);

  localparam logic [31:0] ID_VALUE = 32'h5A44_5001;

  localparam logic [7:0] ADDRESS_ID     = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL   = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FRAME  = 8'h03;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    ACKED
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        capture;
  logic        abandoned;
  logic [9:0]  command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        is_table;
  logic        is_register;
  logic        register_valid;
  logic [31:0] register_rdata;
  logic        register_done;
  logic        response_load;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        finished;
  logic        write_ctrl;
  logic        write_status;
  logic        command_clk;
  logic        response_clk;
  logic        control_clk;

  dpp_sync u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (req),
    .data_out(req_seen)
  );

  // Capture the holding registers at the first sight of a request
  assign capture = (state == IDLE) && req_seen;

  dpp_clock_gate u_command_gate (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address <= hold_address;
    command_write   <= hold_write;
    command_wdata   <= hold_wdata;
  end

  // Decode the address
  assign is_table    = (command_address[9:8] == 2'b01);
  assign is_register = (command_address[9:8] == 2'b00);

  always_comb begin
    register_valid = is_register;
    register_rdata = '0;
    case (command_address[7:0])
      ADDRESS_ID: begin
        register_rdata = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        register_rdata[0] = count_enable;
        register_rdata[1] = load_busy;
      end
      ADDRESS_STATUS: begin
        register_rdata[0]     = ready;
        register_rdata[1]     = counting;
        register_rdata[2]     = load_busy;
        register_rdata[3]     = overrun;
        register_rdata[10:8]  = current_slot;
        register_rdata[19:16] = records_waiting;
      end
      ADDRESS_FRAME: begin
        register_rdata[15:0] = frame_number;
      end
      ADDRESS_CONFIG: begin
        register_rdata[3:0] = 4'(PIXELS_PER_ROW);
        register_rdata[7:4] = 4'(ROWS);
      end
      default: begin
        register_valid = 1'b0;
      end
    endcase
  end

  // Finish a register access in its decode cycle and a table access when the table answers
  assign register_done = (state == DECODE) && !is_table;
  assign table_start   = (state == DECODE) && is_table;
  assign finished      = register_done || ((state == TABLE) && table_done);
  assign response_load = finished;

  always_comb begin
    if (register_done) begin
      response_error = !register_valid;
      response_rdata = (register_valid && !command_write) ? register_rdata : '0;
    end else begin
      response_error = 1'b0;
      response_rdata = command_write ? '0 : table_rdata;
    end
  end

  // Step the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE, TABLE: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          // Complete an access whose request fell without an acknowledge, so a late one can't end the next access
          if (finished && (abandoned || !req_seen)) begin
            state <= IDLE;
          end else if (finished) begin
            state <= ACKED;
            ack   <= 1'b1;
          end else if (table_start) begin
            state <= TABLE;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the response while the acknowledge is up
  dpp_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (response_load),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else begin
      resp_rdata <= response_rdata;
      resp_error <= response_error;
    end
  end

  // Pass the table access on
  assign table_write   = command_write;
  assign table_address = command_address[7:0];
  assign table_wdata   = command_wdata;

  // Write the control register
  assign write_ctrl   = register_done && command_write && (command_address[7:0] == ADDRESS_CTRL) && is_register;
  assign write_status = register_done && command_write && (command_address[7:0] == ADDRESS_STATUS) && is_register;

  dpp_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (write_ctrl),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
    end else begin
      count_enable <= command_wdata[0];
    end
  end

  // Pulse the load request and the overrun clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request  <= 1'b0;
      overrun_clear <= 1'b0;
    end else begin
      load_request  <= write_ctrl && command_wdata[1];
      overrun_clear <= write_status && command_wdata[3];
    end
  end

  // Check that a new request never meets a raised acknowledge
  assert property (@(posedge clk) disable iff (!rst_n) $rose(req_seen) |-> !ack);
  assert property (@(posedge clk) disable iff (!rst_n) table_done |-> state == TABLE);

endmodule
