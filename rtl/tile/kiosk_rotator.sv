module kiosk_rotator #(
  parameter int WIDTH = 1,
  parameter int DIAGONAL = 0,
  parameter bit TO_CHECK = 1'b1
) (
  input  logic [kiosk_pkg::CIRCULANT*WIDTH-1:0] data_in,
  input  logic [kiosk_pkg::GROUPS-1:0] group_select,
  output logic [kiosk_pkg::CIRCULANT*WIDTH-1:0] data_out
);

  localparam int Z = kiosk_pkg::CIRCULANT;

  // The shift is f[g][DIAGONAL] for the group selected one-hot, so each group is a fixed
  // permutation and the rotator is a single AND-OR level instead of a barrel shifter.
  logic [kiosk_pkg::GROUPS-1:0][Z*WIDTH-1:0] rotated;

  for (genvar g = 0; g < kiosk_pkg::GROUPS; g++) begin : g_group
    localparam int SHIFT = int'(kiosk_code_pkg::shift_of(g, DIAGONAL));
    for (genvar k = 0; k < Z; k++) begin : g_element
      localparam int SOURCE = TO_CHECK ? (k + SHIFT) % Z : (k + Z - SHIFT) % Z;
      assign rotated[g][WIDTH*k +: WIDTH] = data_in[WIDTH*SOURCE +: WIDTH] & {WIDTH{group_select[g]}};
    end
  end

  always_comb begin
    data_out = '0;
    for (int g = 0; g < kiosk_pkg::GROUPS; g++) begin
      data_out = data_out | rotated[g];
    end
  end

endmodule
