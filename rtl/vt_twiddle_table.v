// Twiddle factors W^m = exp(-j 2 pi m / N3) for the DFT across subbands
module vt_twiddle_table (
  input             clk,
  input             reset_n,
  input      [4:0]  subband_count,
  input             request,
  input      [4:0]  index,
  output reg [35:0] twiddle
);

  // Entries are stored for m <= N3/2 only. The upper half is the conjugate of
  // the mirrored entry, so the sine changes sign there.
  function signed [17:0] cosine_entry;
    input [8:0] key;
    begin
      case (key)
        {5'd1, 4'd0}: cosine_entry = 18'sd65536;
        {5'd2, 4'd0}: cosine_entry = 18'sd65536;
        {5'd2, 4'd1}: cosine_entry = -18'sd65536;
        {5'd3, 4'd0}: cosine_entry = 18'sd65536;
        {5'd3, 4'd1}: cosine_entry = -18'sd32768;
        {5'd4, 4'd0}: cosine_entry = 18'sd65536;
        {5'd4, 4'd1}: cosine_entry = 18'sd0;
        {5'd4, 4'd2}: cosine_entry = -18'sd65536;
        {5'd5, 4'd0}: cosine_entry = 18'sd65536;
        {5'd5, 4'd1}: cosine_entry = 18'sd20252;
        {5'd5, 4'd2}: cosine_entry = -18'sd53020;
        {5'd6, 4'd0}: cosine_entry = 18'sd65536;
        {5'd6, 4'd1}: cosine_entry = 18'sd32768;
        {5'd6, 4'd2}: cosine_entry = -18'sd32768;
        {5'd6, 4'd3}: cosine_entry = -18'sd65536;
        {5'd7, 4'd0}: cosine_entry = 18'sd65536;
        {5'd7, 4'd1}: cosine_entry = 18'sd40861;
        {5'd7, 4'd2}: cosine_entry = -18'sd14583;
        {5'd7, 4'd3}: cosine_entry = -18'sd59046;
        {5'd8, 4'd0}: cosine_entry = 18'sd65536;
        {5'd8, 4'd1}: cosine_entry = 18'sd46341;
        {5'd8, 4'd2}: cosine_entry = 18'sd0;
        {5'd8, 4'd3}: cosine_entry = -18'sd46341;
        {5'd8, 4'd4}: cosine_entry = -18'sd65536;
        {5'd9, 4'd0}: cosine_entry = 18'sd65536;
        {5'd9, 4'd1}: cosine_entry = 18'sd50203;
        {5'd9, 4'd2}: cosine_entry = 18'sd11380;
        {5'd9, 4'd3}: cosine_entry = -18'sd32768;
        {5'd9, 4'd4}: cosine_entry = -18'sd61584;
        {5'd10, 4'd0}: cosine_entry = 18'sd65536;
        {5'd10, 4'd1}: cosine_entry = 18'sd53020;
        {5'd10, 4'd2}: cosine_entry = 18'sd20252;
        {5'd10, 4'd3}: cosine_entry = -18'sd20252;
        {5'd10, 4'd4}: cosine_entry = -18'sd53020;
        {5'd10, 4'd5}: cosine_entry = -18'sd65536;
        {5'd11, 4'd0}: cosine_entry = 18'sd65536;
        {5'd11, 4'd1}: cosine_entry = 18'sd55132;
        {5'd11, 4'd2}: cosine_entry = 18'sd27225;
        {5'd11, 4'd3}: cosine_entry = -18'sd9327;
        {5'd11, 4'd4}: cosine_entry = -18'sd42917;
        {5'd11, 4'd5}: cosine_entry = -18'sd62881;
        {5'd12, 4'd0}: cosine_entry = 18'sd65536;
        {5'd12, 4'd1}: cosine_entry = 18'sd56756;
        {5'd12, 4'd2}: cosine_entry = 18'sd32768;
        {5'd12, 4'd3}: cosine_entry = 18'sd0;
        {5'd12, 4'd4}: cosine_entry = -18'sd32768;
        {5'd12, 4'd5}: cosine_entry = -18'sd56756;
        {5'd12, 4'd6}: cosine_entry = -18'sd65536;
        {5'd13, 4'd0}: cosine_entry = 18'sd65536;
        {5'd13, 4'd1}: cosine_entry = 18'sd58029;
        {5'd13, 4'd2}: cosine_entry = 18'sd37229;
        {5'd13, 4'd3}: cosine_entry = 18'sd7899;
        {5'd13, 4'd4}: cosine_entry = -18'sd23239;
        {5'd13, 4'd5}: cosine_entry = -18'sd49054;
        {5'd13, 4'd6}: cosine_entry = -18'sd63632;
        {5'd14, 4'd0}: cosine_entry = 18'sd65536;
        {5'd14, 4'd1}: cosine_entry = 18'sd59046;
        {5'd14, 4'd2}: cosine_entry = 18'sd40861;
        {5'd14, 4'd3}: cosine_entry = 18'sd14583;
        {5'd14, 4'd4}: cosine_entry = -18'sd14583;
        {5'd14, 4'd5}: cosine_entry = -18'sd40861;
        {5'd14, 4'd6}: cosine_entry = -18'sd59046;
        {5'd14, 4'd7}: cosine_entry = -18'sd65536;
        {5'd15, 4'd0}: cosine_entry = 18'sd65536;
        {5'd15, 4'd1}: cosine_entry = 18'sd59870;
        {5'd15, 4'd2}: cosine_entry = 18'sd43852;
        {5'd15, 4'd3}: cosine_entry = 18'sd20252;
        {5'd15, 4'd4}: cosine_entry = -18'sd6850;
        {5'd15, 4'd5}: cosine_entry = -18'sd32768;
        {5'd15, 4'd6}: cosine_entry = -18'sd53020;
        {5'd15, 4'd7}: cosine_entry = -18'sd64104;
        {5'd16, 4'd0}: cosine_entry = 18'sd65536;
        {5'd16, 4'd1}: cosine_entry = 18'sd60547;
        {5'd16, 4'd2}: cosine_entry = 18'sd46341;
        {5'd16, 4'd3}: cosine_entry = 18'sd25080;
        {5'd16, 4'd4}: cosine_entry = 18'sd0;
        {5'd16, 4'd5}: cosine_entry = -18'sd25080;
        {5'd16, 4'd6}: cosine_entry = -18'sd46341;
        {5'd16, 4'd7}: cosine_entry = -18'sd60547;
        {5'd16, 4'd8}: cosine_entry = -18'sd65536;
        {5'd17, 4'd0}: cosine_entry = 18'sd65536;
        {5'd17, 4'd1}: cosine_entry = 18'sd61111;
        {5'd17, 4'd2}: cosine_entry = 18'sd48432;
        {5'd17, 4'd3}: cosine_entry = 18'sd29212;
        {5'd17, 4'd4}: cosine_entry = 18'sd6047;
        {5'd17, 4'd5}: cosine_entry = -18'sd17935;
        {5'd17, 4'd6}: cosine_entry = -18'sd39494;
        {5'd17, 4'd7}: cosine_entry = -18'sd55720;
        {5'd17, 4'd8}: cosine_entry = -18'sd64420;
        {5'd18, 4'd0}: cosine_entry = 18'sd65536;
        {5'd18, 4'd1}: cosine_entry = 18'sd61584;
        {5'd18, 4'd2}: cosine_entry = 18'sd50203;
        {5'd18, 4'd3}: cosine_entry = 18'sd32768;
        {5'd18, 4'd4}: cosine_entry = 18'sd11380;
        {5'd18, 4'd5}: cosine_entry = -18'sd11380;
        {5'd18, 4'd6}: cosine_entry = -18'sd32768;
        {5'd18, 4'd7}: cosine_entry = -18'sd50203;
        {5'd18, 4'd8}: cosine_entry = -18'sd61584;
        {5'd18, 4'd9}: cosine_entry = -18'sd65536;
        {5'd19, 4'd0}: cosine_entry = 18'sd65536;
        {5'd19, 4'd1}: cosine_entry = 18'sd61985;
        {5'd19, 4'd2}: cosine_entry = 18'sd51717;
        {5'd19, 4'd3}: cosine_entry = 18'sd35845;
        {5'd19, 4'd4}: cosine_entry = 18'sd16088;
        {5'd19, 4'd5}: cosine_entry = -18'sd5412;
        {5'd19, 4'd6}: cosine_entry = -18'sd26326;
        {5'd19, 4'd7}: cosine_entry = -18'sd44386;
        {5'd19, 4'd8}: cosine_entry = -18'sd57637;
        {5'd19, 4'd9}: cosine_entry = -18'sd64642;
        default: cosine_entry = 18'sd0;
      endcase
    end
  endfunction

  function [16:0] sine_entry;
    input [8:0] key;
    begin
      case (key)
        {5'd1, 4'd0}: sine_entry = 17'd0;
        {5'd2, 4'd0}: sine_entry = 17'd0;
        {5'd2, 4'd1}: sine_entry = 17'd0;
        {5'd3, 4'd0}: sine_entry = 17'd0;
        {5'd3, 4'd1}: sine_entry = 17'd56756;
        {5'd4, 4'd0}: sine_entry = 17'd0;
        {5'd4, 4'd1}: sine_entry = 17'd65536;
        {5'd4, 4'd2}: sine_entry = 17'd0;
        {5'd5, 4'd0}: sine_entry = 17'd0;
        {5'd5, 4'd1}: sine_entry = 17'd62328;
        {5'd5, 4'd2}: sine_entry = 17'd38521;
        {5'd6, 4'd0}: sine_entry = 17'd0;
        {5'd6, 4'd1}: sine_entry = 17'd56756;
        {5'd6, 4'd2}: sine_entry = 17'd56756;
        {5'd6, 4'd3}: sine_entry = 17'd0;
        {5'd7, 4'd0}: sine_entry = 17'd0;
        {5'd7, 4'd1}: sine_entry = 17'd51238;
        {5'd7, 4'd2}: sine_entry = 17'd63893;
        {5'd7, 4'd3}: sine_entry = 17'd28435;
        {5'd8, 4'd0}: sine_entry = 17'd0;
        {5'd8, 4'd1}: sine_entry = 17'd46341;
        {5'd8, 4'd2}: sine_entry = 17'd65536;
        {5'd8, 4'd3}: sine_entry = 17'd46341;
        {5'd8, 4'd4}: sine_entry = 17'd0;
        {5'd9, 4'd0}: sine_entry = 17'd0;
        {5'd9, 4'd1}: sine_entry = 17'd42126;
        {5'd9, 4'd2}: sine_entry = 17'd64540;
        {5'd9, 4'd3}: sine_entry = 17'd56756;
        {5'd9, 4'd4}: sine_entry = 17'd22415;
        {5'd10, 4'd0}: sine_entry = 17'd0;
        {5'd10, 4'd1}: sine_entry = 17'd38521;
        {5'd10, 4'd2}: sine_entry = 17'd62328;
        {5'd10, 4'd3}: sine_entry = 17'd62328;
        {5'd10, 4'd4}: sine_entry = 17'd38521;
        {5'd10, 4'd5}: sine_entry = 17'd0;
        {5'd11, 4'd0}: sine_entry = 17'd0;
        {5'd11, 4'd1}: sine_entry = 17'd35431;
        {5'd11, 4'd2}: sine_entry = 17'd59614;
        {5'd11, 4'd3}: sine_entry = 17'd64869;
        {5'd11, 4'd4}: sine_entry = 17'd49529;
        {5'd11, 4'd5}: sine_entry = 17'd18464;
        {5'd12, 4'd0}: sine_entry = 17'd0;
        {5'd12, 4'd1}: sine_entry = 17'd32768;
        {5'd12, 4'd2}: sine_entry = 17'd56756;
        {5'd12, 4'd3}: sine_entry = 17'd65536;
        {5'd12, 4'd4}: sine_entry = 17'd56756;
        {5'd12, 4'd5}: sine_entry = 17'd32768;
        {5'd12, 4'd6}: sine_entry = 17'd0;
        {5'd13, 4'd0}: sine_entry = 17'd0;
        {5'd13, 4'd1}: sine_entry = 17'd30456;
        {5'd13, 4'd2}: sine_entry = 17'd53935;
        {5'd13, 4'd3}: sine_entry = 17'd65058;
        {5'd13, 4'd4}: sine_entry = 17'd61277;
        {5'd13, 4'd5}: sine_entry = 17'd43458;
        {5'd13, 4'd6}: sine_entry = 17'd15684;
        {5'd14, 4'd0}: sine_entry = 17'd0;
        {5'd14, 4'd1}: sine_entry = 17'd28435;
        {5'd14, 4'd2}: sine_entry = 17'd51238;
        {5'd14, 4'd3}: sine_entry = 17'd63893;
        {5'd14, 4'd4}: sine_entry = 17'd63893;
        {5'd14, 4'd5}: sine_entry = 17'd51238;
        {5'd14, 4'd6}: sine_entry = 17'd28435;
        {5'd14, 4'd7}: sine_entry = 17'd0;
        {5'd15, 4'd0}: sine_entry = 17'd0;
        {5'd15, 4'd1}: sine_entry = 17'd26656;
        {5'd15, 4'd2}: sine_entry = 17'd48703;
        {5'd15, 4'd3}: sine_entry = 17'd62328;
        {5'd15, 4'd4}: sine_entry = 17'd65177;
        {5'd15, 4'd5}: sine_entry = 17'd56756;
        {5'd15, 4'd6}: sine_entry = 17'd38521;
        {5'd15, 4'd7}: sine_entry = 17'd13626;
        {5'd16, 4'd0}: sine_entry = 17'd0;
        {5'd16, 4'd1}: sine_entry = 17'd25080;
        {5'd16, 4'd2}: sine_entry = 17'd46341;
        {5'd16, 4'd3}: sine_entry = 17'd60547;
        {5'd16, 4'd4}: sine_entry = 17'd65536;
        {5'd16, 4'd5}: sine_entry = 17'd60547;
        {5'd16, 4'd6}: sine_entry = 17'd46341;
        {5'd16, 4'd7}: sine_entry = 17'd25080;
        {5'd16, 4'd8}: sine_entry = 17'd0;
        {5'd17, 4'd0}: sine_entry = 17'd0;
        {5'd17, 4'd1}: sine_entry = 17'd23674;
        {5'd17, 4'd2}: sine_entry = 17'd44151;
        {5'd17, 4'd3}: sine_entry = 17'd58665;
        {5'd17, 4'd4}: sine_entry = 17'd65256;
        {5'd17, 4'd5}: sine_entry = 17'd63034;
        {5'd17, 4'd6}: sine_entry = 17'd52299;
        {5'd17, 4'd7}: sine_entry = 17'd34500;
        {5'd17, 4'd8}: sine_entry = 17'd12042;
        {5'd18, 4'd0}: sine_entry = 17'd0;
        {5'd18, 4'd1}: sine_entry = 17'd22415;
        {5'd18, 4'd2}: sine_entry = 17'd42126;
        {5'd18, 4'd3}: sine_entry = 17'd56756;
        {5'd18, 4'd4}: sine_entry = 17'd64540;
        {5'd18, 4'd5}: sine_entry = 17'd64540;
        {5'd18, 4'd6}: sine_entry = 17'd56756;
        {5'd18, 4'd7}: sine_entry = 17'd42126;
        {5'd18, 4'd8}: sine_entry = 17'd22415;
        {5'd18, 4'd9}: sine_entry = 17'd0;
        {5'd19, 4'd0}: sine_entry = 17'd0;
        {5'd19, 4'd1}: sine_entry = 17'd21280;
        {5'd19, 4'd2}: sine_entry = 17'd40253;
        {5'd19, 4'd3}: sine_entry = 17'd54865;
        {5'd19, 4'd4}: sine_entry = 17'd63531;
        {5'd19, 4'd5}: sine_entry = 17'd65312;
        {5'd19, 4'd6}: sine_entry = 17'd60016;
        {5'd19, 4'd7}: sine_entry = 17'd48216;
        {5'd19, 4'd8}: sine_entry = 17'd31192;
        {5'd19, 4'd9}: sine_entry = 17'd10787;
        default: sine_entry = 17'd0;
      endcase
    end
  endfunction

  // Fold into the stored half
  wire       upper = {index, 1'b0} > {1'b0, subband_count};
  wire [3:0] mirrored = subband_count[3:0] - index[3:0];

  reg [3:0] folded_index;
  reg       folded_upper;
  reg       lookup;

  always @(posedge clk) begin
    lookup <= request & reset_n;
    if (request) begin
      folded_index <= upper ? mirrored : index[3:0];
      folded_upper <= upper;
    end
  end

  // Look up
  wire signed [17:0] cosine = cosine_entry({subband_count, folded_index});
  wire signed [17:0] sine = {1'b0, sine_entry({subband_count, folded_index})};

  always @(posedge clk) begin
    if (lookup) begin
      twiddle <= {folded_upper ? sine : -sine, cosine};
    end
  end

endmodule
