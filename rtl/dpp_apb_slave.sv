// APB slave, bus side

module dpp_apb_slave (
  input  logic        apb_pclk,
  input  logic        rst_n,
  input  logic        adc_running,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   start;
  logic   reject;
  logic   finish;
  logic   abort;
  logic   complete;
  logic   hold_clk;
  logic   response_clk;

  dpp_sync u_ack_sync (
    .clk     (apb_pclk),
    .rst_n   (rst_n),
    .data_in (ack),
    .data_out(ack_seen)
  );

  // Decode the transfer events
  assign start    = (state == IDLE) && apb_psel && !apb_pready && adc_running && !ack_seen;
  assign reject   = (state == IDLE) && apb_psel && !apb_pready && !adc_running;
  assign finish   = (state == REQUEST) && adc_running && ack_seen;
  assign abort    = (state == REQUEST) && !adc_running;
  assign complete = reject || finish || abort;

  // Step the handshake
  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end
        REQUEST: begin
          if (finish || abort) begin
            state <= RELEASE;
            req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access while the request is up
  dpp_clock_gate u_hold_gate (
    .clk      (apb_pclk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  // Leave the holding registers without reset, so an APB reset can't change an access in flight
  always_ff @(posedge hold_clk) begin
    hold_address <= apb_paddr[11:2];
    hold_write   <= apb_pwrite;
    hold_wdata   <= apb_pwdata;
  end

  // Raise PREADY for exactly one cycle
  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= complete;
    end
  end

  // Capture the response
  dpp_clock_gate u_response_gate (
    .clk      (apb_pclk),
    .enable   (complete),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (finish) begin
      apb_prdata  <= resp_rdata;
      apb_pslverr <= resp_error;
    end else begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b1;
    end
  end

  // Check the bus rules
  assert property (@(posedge apb_pclk) disable iff (!rst_n) apb_pready |=> !apb_pready);
  assert property (@(posedge apb_pclk) disable iff (!rst_n) apb_pready |-> apb_psel && apb_penable);

endmodule
