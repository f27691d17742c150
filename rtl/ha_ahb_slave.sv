// AHB-Lite slave that carries each register access into the core clock by a four-phase handshake.
module ha_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  // Every access is a word access, so haddr[1:0] and hsize are not used, and
  // SEQ is taken like NONSEQ.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Handshake to the core registers
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        core_reset,
  input  logic        core_reset_n                // rst_n, asserted at once and released on hclk
);

  typedef enum logic [2:0] {
    IDLE,                                      // ready; second cycle of an ERROR
    START,                                     // data phase, handshake not yet started
    REQUEST,                                   // request high, waiting for the ack
    RELEASE,                                   // request low, waiting for the ack to fall
    ERROR                                      // first cycle of an ERROR
  } state_t;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_reset_sync;

  ha_sync u_ack_sync (
    .clk (hclk),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  ha_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // STATE MACHINE
  state_t state_q;
  logic   hreadyout_q;
  logic   hresp_q;
  logic   req_q;
  logic   start_in_reset_q;
  logic   in_reset_q;
  logic   reset_met_q;                             // a core reset met the open access
  logic   address_phase;
  logic   accept;
  logic   hold_start;
  logic   access_open;
  logic   reset_met;
  logic   late_error;

  assign address_phase = hsel & htrans[1] & hready;
  assign accept = address_phase & (rst_n ? ((state_q == IDLE) & ~late_error) : in_reset_q);
  assign hold_start = (state_q == START) & start_in_reset_q;

  // The core's reset state crosses two hclk edges behind the ack, so the
  // ack's fall can end an access OKAY after a core reset has erased it. The
  // reset input is therefore sampled here by this one flop, which holds it
  // until the access has ended. An access that ends OKAY at the edge that
  // first sees the reset makes the next cycle the first one of an ERROR.
  assign access_open = rst_n ? ((state_q == START) | (state_q == REQUEST) | (state_q == RELEASE) | accept) :
                               (accept | hold_start);

  always_ff @(posedge hclk) begin
    reset_met_q <= access_open & (~core_reset_n | reset_met_q);
  end

  assign reset_met = core_reset_sync | reset_met_q;
  assign late_error = rst_n & (state_q == IDLE) & reset_met_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      // The master may start a transfer in the two cycles after hresetn rises,
      // while the synchronized reset is still low. An address phase seen after
      // the first cycle of the reset is therefore taken and held.
      state_q <= (accept | hold_start) ? START : IDLE;
      hreadyout_q <= ~(accept | hold_start);
      start_in_reset_q <= accept;
      in_reset_q <= 1'b1;
      hresp_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      start_in_reset_q <= 1'b0;
      in_reset_q <= 1'b0;
      case (state_q)
        IDLE: begin
          hresp_q <= late_error;
          if (accept) begin
            state_q <= START;
            hreadyout_q <= 1'b0;
          end
        end

        START: begin
          if (reset_met) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (!ack_sync) begin
            // After an AHB reset the ack of an abandoned request can still be high
            state_q <= REQUEST;
            req_q <= 1'b1;
          end
        end

        REQUEST: begin
          if (reset_met) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
            req_q <= 1'b0;
          end else if (ack_sync) begin
            state_q <= RELEASE;
            req_q <= 1'b0;
          end
        end

        RELEASE: begin
          if (reset_met) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (!ack_sync) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        // ERROR, and the unused codes
        default: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  // The address phase is kept aside and moved to the request outputs as the
  // request rises, so they never change under an ack that is still high.
  logic        phase_write_q;
  logic [9:0]  phase_addr_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] hrdata_q;
  logic        request_start;

  assign request_start = (state_q == START) & ~reset_met & ~ack_sync;

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_write_q <= hwrite;
      phase_addr_q <= haddr[11:2];
    end
    if (request_start) begin
      write_q <= phase_write_q;
      addr_q <= phase_addr_q;
      wdata_q <= hwdata;
    end
    if ((state_q == REQUEST) && ack_sync) begin
      hrdata_q <= reg_rdata;
    end
  end

  // A reset that falls at an hclk edge may reach the state machine only at
  // the next one, so the response pins take the reset state at once. In
  // reset, only a transfer taken in the release window may hold the bus, so
  // a state left from power-up cannot stall it after the first reset edge.
  logic reset_entry;
  logic reset_idle;

  assign reset_entry = ~rst_n & ~in_reset_q;
  assign reset_idle = ~rst_n & ~start_in_reset_q;
  assign hreadyout = (hreadyout_q & ~late_error) | reset_entry | reset_idle;
  assign hresp = (hresp_q | late_error) & ~reset_entry;
  assign hrdata = hrdata_q;
  assign reg_req = req_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

endmodule
