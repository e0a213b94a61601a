// Phase coefficient table

module tsp_phase_table
  import tsp_pkg::*;
(
  input  logic [CODE_WIDTH-1:0]               phase_code,
  output logic signed [COEFFICIENT_WIDTH-1:0] cos_coefficient,
  output logic signed [COEFFICIENT_WIDTH-1:0] sin_coefficient
);

  // T[j] = floor(511 sin(pi j / 512) + 0.5) for j = 0 to 256
  localparam logic [8:0] QUARTER_WAVE [257] = '{
    9'd0, 9'd3, 9'd6, 9'd9, 9'd13, 9'd16, 9'd19, 9'd22, 9'd25, 9'd28, 9'd31, 9'd34,
    9'd38, 9'd41, 9'd44, 9'd47, 9'd50, 9'd53, 9'd56, 9'd59, 9'd63, 9'd66, 9'd69, 9'd72,
    9'd75, 9'd78, 9'd81, 9'd84, 9'd87, 9'd90, 9'd94, 9'd97, 9'd100, 9'd103, 9'd106, 9'd109,
    9'd112, 9'd115, 9'd118, 9'd121, 9'd124, 9'd127, 9'd130, 9'd133, 9'd136, 9'd139, 9'd142, 9'd145,
    9'd148, 9'd151, 9'd154, 9'd157, 9'd160, 9'd163, 9'd166, 9'd169, 9'd172, 9'd175, 9'd178, 9'd181,
    9'd184, 9'd187, 9'd190, 9'd193, 9'd196, 9'd198, 9'd201, 9'd204, 9'd207, 9'd210, 9'd213, 9'd216,
    9'd218, 9'd221, 9'd224, 9'd227, 9'd230, 9'd233, 9'd235, 9'd238, 9'd241, 9'd244, 9'd246, 9'd249,
    9'd252, 9'd255, 9'd257, 9'd260, 9'd263, 9'd265, 9'd268, 9'd271, 9'd273, 9'd276, 9'd279, 9'd281,
    9'd284, 9'd286, 9'd289, 9'd292, 9'd294, 9'd297, 9'd299, 9'd302, 9'd304, 9'd307, 9'd309, 9'd312,
    9'd314, 9'd317, 9'd319, 9'd322, 9'd324, 9'd327, 9'd329, 9'd331, 9'd334, 9'd336, 9'd338, 9'd341,
    9'd343, 9'd345, 9'd348, 9'd350, 9'd352, 9'd355, 9'd357, 9'd359, 9'd361, 9'd364, 9'd366, 9'd368,
    9'd370, 9'd372, 9'd374, 9'd377, 9'd379, 9'd381, 9'd383, 9'd385, 9'd387, 9'd389, 9'd391, 9'd393,
    9'd395, 9'd397, 9'd399, 9'd401, 9'd403, 9'd405, 9'd407, 9'd409, 9'd410, 9'd412, 9'd414, 9'd416,
    9'd418, 9'd420, 9'd421, 9'd423, 9'd425, 9'd427, 9'd428, 9'd430, 9'd432, 9'd433, 9'd435, 9'd437,
    9'd438, 9'd440, 9'd441, 9'd443, 9'd445, 9'd446, 9'd448, 9'd449, 9'd451, 9'd452, 9'd454, 9'd455,
    9'd456, 9'd458, 9'd459, 9'd461, 9'd462, 9'd463, 9'd465, 9'd466, 9'd467, 9'd468, 9'd470, 9'd471,
    9'd472, 9'd473, 9'd474, 9'd476, 9'd477, 9'd478, 9'd479, 9'd480, 9'd481, 9'd482, 9'd483, 9'd484,
    9'd485, 9'd486, 9'd487, 9'd488, 9'd489, 9'd490, 9'd491, 9'd492, 9'd492, 9'd493, 9'd494, 9'd495,
    9'd496, 9'd496, 9'd497, 9'd498, 9'd499, 9'd499, 9'd500, 9'd501, 9'd501, 9'd502, 9'd502, 9'd503,
    9'd503, 9'd504, 9'd505, 9'd505, 9'd505, 9'd506, 9'd506, 9'd507, 9'd507, 9'd508, 9'd508, 9'd508,
    9'd509, 9'd509, 9'd509, 9'd509, 9'd510, 9'd510, 9'd510, 9'd510, 9'd510, 9'd511, 9'd511, 9'd511,
    9'd511, 9'd511, 9'd511, 9'd511, 9'd511
  };

  logic [1:0]                         quadrant;
  logic [7:0]                         offset;
  logic signed [COEFFICIENT_WIDTH-1:0] rising;
  logic signed [COEFFICIENT_WIDTH-1:0] falling;

  // Read the quarter wave forwards and backwards
  assign quadrant = phase_code[9:8];
  assign offset = phase_code[7:0];
  assign rising = COEFFICIENT_WIDTH'(QUARTER_WAVE[9'(offset)]);
  assign falling = COEFFICIENT_WIDTH'(QUARTER_WAVE[9'd256 - 9'(offset)]);

  // Fold the quadrant, with the cosine a quarter turn ahead
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_coefficient = falling;
        sin_coefficient = rising;
      end
      2'd1: begin
        cos_coefficient = -rising;
        sin_coefficient = falling;
      end
      2'd2: begin
        cos_coefficient = -falling;
        sin_coefficient = -rising;
      end
      default: begin
        cos_coefficient = rising;
        sin_coefficient = -falling;
      end
    endcase
  end

endmodule
