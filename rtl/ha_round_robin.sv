// Round-robin pick: the lowest request above the last grant taken, else the lowest request.
module ha_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,          // the grant is taken this cycle
  output logic [WIDTH-1:0] grant
);

  // Both picks run side by side, so the turn adds only the mask in front of
  // one of them and a two-way select behind.
  logic [WIDTH-1:0] turn_q;                  // the bits above the last grant taken
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] upper_above;
  logic [WIDTH-1:0] lower_grant;
  logic [WIDTH-1:0] lower_above;
  logic             upper_valid;

  assign upper_request = request & turn_q;
  assign upper_valid = |upper_request;

  ha_first_one #(.WIDTH(WIDTH)) u_upper_pick (
    .request (upper_request),
    .grant   (upper_grant),
    .above   (upper_above)
  );

  ha_first_one #(.WIDTH(WIDTH)) u_lower_pick (
    .request (request),
    .grant   (lower_grant),
    .above   (lower_above)
  );

  assign grant = upper_valid ? upper_grant : lower_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else if (advance) begin
      turn_q <= upper_valid ? upper_above : lower_above;
    end
  end

endmodule
