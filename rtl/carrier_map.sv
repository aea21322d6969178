// =============================================================================
// carrier_map.sv    Carrier types of DVB-T 2k and DAB Mode I
// =============================================================================

module carrier_map (
  input  logic        dab_mode,
  input  logic [10:0] carrier,
  input  logic [1:0]  symbol_phase,
  output logic        active,
  output logic        data,
  output logic        scattered_pilot,
  output logic        continual_pilot,
  output logic        tps,
  output logic        pilot_inverted
);

  // ---------------------------------------------------------------------------
  // Pilot PRBS x^11 + x^2 + 1, all ones at carrier 0
  // ---------------------------------------------------------------------------
  function automatic logic [1704:0] prbs_table();
    logic [1704:0] table_bits;
    logic [10:0]   state;
    logic          feedback;
    state = '1;
    for (int k = 0; k < 1705; k++) begin
      table_bits[k] = state[0];
      feedback      = state[0] ^ state[2];
      state         = {feedback, state[10:1]};
    end
    return table_bits;
  endfunction

  localparam logic [1704:0] PILOT_PRBS = prbs_table();

  logic       dvbt_active;
  logic       dab_active;
  logic [3:0] carrier_mod_12;
  logic       continual_position;
  logic       tps_position;

  // ---------------------------------------------------------------------------
  // Continual pilots, 2k mode
  // ---------------------------------------------------------------------------
  always_comb begin
    case (carrier)
      11'd0,    11'd48,   11'd54,   11'd87,   11'd141,  11'd156,  11'd192,
      11'd201,  11'd255,  11'd279,  11'd282,  11'd333,  11'd432,  11'd450,
      11'd483,  11'd525,  11'd531,  11'd618,  11'd636,  11'd714,  11'd759,
      11'd765,  11'd780,  11'd804,  11'd873,  11'd888,  11'd918,  11'd939,
      11'd942,  11'd969,  11'd984,  11'd1050, 11'd1101, 11'd1107, 11'd1110,
      11'd1137, 11'd1140, 11'd1146, 11'd1206, 11'd1269, 11'd1323, 11'd1377,
      11'd1491, 11'd1683, 11'd1704:
        continual_position = 1'b1;
      default:
        continual_position = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // TPS carriers, 2k mode
  // ---------------------------------------------------------------------------
  always_comb begin
    case (carrier)
      11'd34,   11'd50,   11'd209,  11'd346,  11'd413,  11'd569,  11'd595,
      11'd688,  11'd790,  11'd901,  11'd1073, 11'd1219, 11'd1262, 11'd1286,
      11'd1469, 11'd1594, 11'd1687:
        tps_position = 1'b1;
      default:
        tps_position = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Carrier types
  // ---------------------------------------------------------------------------
  assign carrier_mod_12 = 4'(carrier % 11'd12);
  assign dvbt_active    = carrier <= 11'd1704;
  assign dab_active     = carrier <= 11'd1536 && carrier != 11'd768;

  assign active          = dab_mode ? dab_active : dvbt_active;
  assign scattered_pilot = !dab_mode && dvbt_active && carrier_mod_12 == {symbol_phase, 2'b00} - {2'b00, symbol_phase};
  assign continual_pilot = !dab_mode && continual_position;
  assign tps             = !dab_mode && tps_position;
  assign data            = active && !scattered_pilot && !continual_pilot && !tps;
  assign pilot_inverted  = !dab_mode && dvbt_active && PILOT_PRBS[carrier];

endmodule
