// Sine table
// Generated from the reference model by python3 model/sine_table.py > rtl/cpg_sine_table.v

module cpg_sine_table (
    input  wire [8:0] address,
    output wire [7:0] amplitude
);

    wire [6:0] quarter_index;
    wire [7:0] positive;
    reg  [6:0] magnitude;

    // Mirror the second and fourth quarters
    assign quarter_index = address[7] ? ~address[6:0] : address[6:0];

    // Look up the first quarter
    always @(*) begin
        case (quarter_index)
            7'd0: magnitude = 7'd1;
            7'd1: magnitude = 7'd2;
            7'd2: magnitude = 7'd4;
            7'd3: magnitude = 7'd5;
            7'd4: magnitude = 7'd7;
            7'd5: magnitude = 7'd9;
            7'd6: magnitude = 7'd10;
            7'd7: magnitude = 7'd12;
            7'd8: magnitude = 7'd13;
            7'd9: magnitude = 7'd15;
            7'd10: magnitude = 7'd16;
            7'd11: magnitude = 7'd18;
            7'd12: magnitude = 7'd19;
            7'd13: magnitude = 7'd21;
            7'd14: magnitude = 7'd22;
            7'd15: magnitude = 7'd24;
            7'd16: magnitude = 7'd26;
            7'd17: magnitude = 7'd27;
            7'd18: magnitude = 7'd29;
            7'd19: magnitude = 7'd30;
            7'd20: magnitude = 7'd32;
            7'd21: magnitude = 7'd33;
            7'd22: magnitude = 7'd35;
            7'd23: magnitude = 7'd36;
            7'd24: magnitude = 7'd38;
            7'd25: magnitude = 7'd39;
            7'd26: magnitude = 7'd41;
            7'd27: magnitude = 7'd42;
            7'd28: magnitude = 7'd44;
            7'd29: magnitude = 7'd45;
            7'd30: magnitude = 7'd46;
            7'd31: magnitude = 7'd48;
            7'd32: magnitude = 7'd49;
            7'd33: magnitude = 7'd51;
            7'd34: magnitude = 7'd52;
            7'd35: magnitude = 7'd54;
            7'd36: magnitude = 7'd55;
            7'd37: magnitude = 7'd56;
            7'd38: magnitude = 7'd58;
            7'd39: magnitude = 7'd59;
            7'd40: magnitude = 7'd61;
            7'd41: magnitude = 7'd62;
            7'd42: magnitude = 7'd63;
            7'd43: magnitude = 7'd65;
            7'd44: magnitude = 7'd66;
            7'd45: magnitude = 7'd67;
            7'd46: magnitude = 7'd69;
            7'd47: magnitude = 7'd70;
            7'd48: magnitude = 7'd71;
            7'd49: magnitude = 7'd72;
            7'd50: magnitude = 7'd74;
            7'd51: magnitude = 7'd75;
            7'd52: magnitude = 7'd76;
            7'd53: magnitude = 7'd78;
            7'd54: magnitude = 7'd79;
            7'd55: magnitude = 7'd80;
            7'd56: magnitude = 7'd81;
            7'd57: magnitude = 7'd82;
            7'd58: magnitude = 7'd84;
            7'd59: magnitude = 7'd85;
            7'd60: magnitude = 7'd86;
            7'd61: magnitude = 7'd87;
            7'd62: magnitude = 7'd88;
            7'd63: magnitude = 7'd89;
            7'd64: magnitude = 7'd90;
            7'd65: magnitude = 7'd91;
            7'd66: magnitude = 7'd93;
            7'd67: magnitude = 7'd94;
            7'd68: magnitude = 7'd95;
            7'd69: magnitude = 7'd96;
            7'd70: magnitude = 7'd97;
            7'd71: magnitude = 7'd98;
            7'd72: magnitude = 7'd99;
            7'd73: magnitude = 7'd100;
            7'd74: magnitude = 7'd101;
            7'd75: magnitude = 7'd102;
            7'd76: magnitude = 7'd102;
            7'd77: magnitude = 7'd103;
            7'd78: magnitude = 7'd104;
            7'd79: magnitude = 7'd105;
            7'd80: magnitude = 7'd106;
            7'd81: magnitude = 7'd107;
            7'd82: magnitude = 7'd108;
            7'd83: magnitude = 7'd109;
            7'd84: magnitude = 7'd109;
            7'd85: magnitude = 7'd110;
            7'd86: magnitude = 7'd111;
            7'd87: magnitude = 7'd112;
            7'd88: magnitude = 7'd112;
            7'd89: magnitude = 7'd113;
            7'd90: magnitude = 7'd114;
            7'd91: magnitude = 7'd114;
            7'd92: magnitude = 7'd115;
            7'd93: magnitude = 7'd116;
            7'd94: magnitude = 7'd116;
            7'd95: magnitude = 7'd117;
            7'd96: magnitude = 7'd118;
            7'd97: magnitude = 7'd118;
            7'd98: magnitude = 7'd119;
            7'd99: magnitude = 7'd119;
            7'd100: magnitude = 7'd120;
            7'd101: magnitude = 7'd120;
            7'd102: magnitude = 7'd121;
            7'd103: magnitude = 7'd121;
            7'd104: magnitude = 7'd122;
            7'd105: magnitude = 7'd122;
            7'd106: magnitude = 7'd123;
            7'd107: magnitude = 7'd123;
            7'd108: magnitude = 7'd123;
            7'd109: magnitude = 7'd124;
            7'd110: magnitude = 7'd124;
            7'd111: magnitude = 7'd124;
            7'd112: magnitude = 7'd125;
            7'd113: magnitude = 7'd125;
            7'd114: magnitude = 7'd125;
            7'd115: magnitude = 7'd126;
            7'd116: magnitude = 7'd126;
            7'd117: magnitude = 7'd126;
            7'd118: magnitude = 7'd126;
            7'd119: magnitude = 7'd126;
            7'd120: magnitude = 7'd126;
            7'd121: magnitude = 7'd127;
            7'd122: magnitude = 7'd127;
            7'd123: magnitude = 7'd127;
            7'd124: magnitude = 7'd127;
            7'd125: magnitude = 7'd127;
            7'd126: magnitude = 7'd127;
            7'd127: magnitude = 7'd127;
        endcase
    end

    // Negate the second half
    assign positive = {1'b0, magnitude};
    assign amplitude = address[8] ? -positive : positive;

endmodule
