// -----------------------------------------------------------------------------
// log_tables.sv : LOGT and DT ROMs, written by gen_log_tables.py
// -----------------------------------------------------------------------------

module log_tables (
    input  logic [5:0] fraction,
    input  logic [7:0] bin_index,
    output logic [5:0] logarithm,
    output logic [3:0] droop
);

    logic [7:0] distance;

    // Fractional logarithm
    always_comb begin
        case (fraction)
            6'd0  : logarithm = 6'd0;
            6'd1  : logarithm = 6'd1;
            6'd2  : logarithm = 6'd3;
            6'd3  : logarithm = 6'd4;
            6'd4  : logarithm = 6'd6;
            6'd5  : logarithm = 6'd7;
            6'd6  : logarithm = 6'd8;
            6'd7  : logarithm = 6'd10;
            6'd8  : logarithm = 6'd11;
            6'd9  : logarithm = 6'd12;
            6'd10 : logarithm = 6'd13;
            6'd11 : logarithm = 6'd15;
            6'd12 : logarithm = 6'd16;
            6'd13 : logarithm = 6'd17;
            6'd14 : logarithm = 6'd18;
            6'd15 : logarithm = 6'd19;
            6'd16 : logarithm = 6'd21;
            6'd17 : logarithm = 6'd22;
            6'd18 : logarithm = 6'd23;
            6'd19 : logarithm = 6'd24;
            6'd20 : logarithm = 6'd25;
            6'd21 : logarithm = 6'd26;
            6'd22 : logarithm = 6'd27;
            6'd23 : logarithm = 6'd28;
            6'd24 : logarithm = 6'd29;
            6'd25 : logarithm = 6'd30;
            6'd26 : logarithm = 6'd31;
            6'd27 : logarithm = 6'd32;
            6'd28 : logarithm = 6'd34;
            6'd29 : logarithm = 6'd35;
            6'd30 : logarithm = 6'd35;
            6'd31 : logarithm = 6'd36;
            6'd32 : logarithm = 6'd37;
            6'd33 : logarithm = 6'd38;
            6'd34 : logarithm = 6'd39;
            6'd35 : logarithm = 6'd40;
            6'd36 : logarithm = 6'd41;
            6'd37 : logarithm = 6'd42;
            6'd38 : logarithm = 6'd43;
            6'd39 : logarithm = 6'd44;
            6'd40 : logarithm = 6'd45;
            6'd41 : logarithm = 6'd46;
            6'd42 : logarithm = 6'd47;
            6'd43 : logarithm = 6'd47;
            6'd44 : logarithm = 6'd48;
            6'd45 : logarithm = 6'd49;
            6'd46 : logarithm = 6'd50;
            6'd47 : logarithm = 6'd51;
            6'd48 : logarithm = 6'd52;
            6'd49 : logarithm = 6'd52;
            6'd50 : logarithm = 6'd53;
            6'd51 : logarithm = 6'd54;
            6'd52 : logarithm = 6'd55;
            6'd53 : logarithm = 6'd56;
            6'd54 : logarithm = 6'd56;
            6'd55 : logarithm = 6'd57;
            6'd56 : logarithm = 6'd58;
            6'd57 : logarithm = 6'd59;
            6'd58 : logarithm = 6'd60;
            6'd59 : logarithm = 6'd60;
            6'd60 : logarithm = 6'd61;
            6'd61 : logarithm = 6'd62;
            6'd62 : logarithm = 6'd63;
            6'd63 : logarithm = 6'd63;
        endcase
    end

    // Droop of one CIC stage
    assign distance = bin_index[7] ? 8'd0 - bin_index : bin_index;

    always_comb begin
        case (distance)
            8'd0   : droop = 4'd0;
            8'd1   : droop = 4'd0;
            8'd2   : droop = 4'd0;
            8'd3   : droop = 4'd0;
            8'd4   : droop = 4'd0;
            8'd5   : droop = 4'd0;
            8'd6   : droop = 4'd0;
            8'd7   : droop = 4'd0;
            8'd8   : droop = 4'd0;
            8'd9   : droop = 4'd0;
            8'd10  : droop = 4'd0;
            8'd11  : droop = 4'd0;
            8'd12  : droop = 4'd0;
            8'd13  : droop = 4'd0;
            8'd14  : droop = 4'd0;
            8'd15  : droop = 4'd0;
            8'd16  : droop = 4'd0;
            8'd17  : droop = 4'd0;
            8'd18  : droop = 4'd0;
            8'd19  : droop = 4'd0;
            8'd20  : droop = 4'd0;
            8'd21  : droop = 4'd0;
            8'd22  : droop = 4'd0;
            8'd23  : droop = 4'd0;
            8'd24  : droop = 4'd1;
            8'd25  : droop = 4'd1;
            8'd26  : droop = 4'd1;
            8'd27  : droop = 4'd1;
            8'd28  : droop = 4'd1;
            8'd29  : droop = 4'd1;
            8'd30  : droop = 4'd1;
            8'd31  : droop = 4'd1;
            8'd32  : droop = 4'd1;
            8'd33  : droop = 4'd1;
            8'd34  : droop = 4'd1;
            8'd35  : droop = 4'd1;
            8'd36  : droop = 4'd1;
            8'd37  : droop = 4'd1;
            8'd38  : droop = 4'd1;
            8'd39  : droop = 4'd1;
            8'd40  : droop = 4'd1;
            8'd41  : droop = 4'd1;
            8'd42  : droop = 4'd2;
            8'd43  : droop = 4'd2;
            8'd44  : droop = 4'd2;
            8'd45  : droop = 4'd2;
            8'd46  : droop = 4'd2;
            8'd47  : droop = 4'd2;
            8'd48  : droop = 4'd2;
            8'd49  : droop = 4'd2;
            8'd50  : droop = 4'd2;
            8'd51  : droop = 4'd2;
            8'd52  : droop = 4'd2;
            8'd53  : droop = 4'd2;
            8'd54  : droop = 4'd3;
            8'd55  : droop = 4'd3;
            8'd56  : droop = 4'd3;
            8'd57  : droop = 4'd3;
            8'd58  : droop = 4'd3;
            8'd59  : droop = 4'd3;
            8'd60  : droop = 4'd3;
            8'd61  : droop = 4'd3;
            8'd62  : droop = 4'd3;
            8'd63  : droop = 4'd3;
            8'd64  : droop = 4'd4;
            8'd65  : droop = 4'd4;
            8'd66  : droop = 4'd4;
            8'd67  : droop = 4'd4;
            8'd68  : droop = 4'd4;
            8'd69  : droop = 4'd4;
            8'd70  : droop = 4'd4;
            8'd71  : droop = 4'd4;
            8'd72  : droop = 4'd5;
            8'd73  : droop = 4'd5;
            8'd74  : droop = 4'd5;
            8'd75  : droop = 4'd5;
            8'd76  : droop = 4'd5;
            8'd77  : droop = 4'd5;
            8'd78  : droop = 4'd5;
            8'd79  : droop = 4'd5;
            8'd80  : droop = 4'd6;
            8'd81  : droop = 4'd6;
            8'd82  : droop = 4'd6;
            8'd83  : droop = 4'd6;
            8'd84  : droop = 4'd6;
            8'd85  : droop = 4'd6;
            8'd86  : droop = 4'd7;
            8'd87  : droop = 4'd7;
            8'd88  : droop = 4'd7;
            8'd89  : droop = 4'd7;
            8'd90  : droop = 4'd7;
            8'd91  : droop = 4'd7;
            8'd92  : droop = 4'd7;
            8'd93  : droop = 4'd8;
            8'd94  : droop = 4'd8;
            8'd95  : droop = 4'd8;
            8'd96  : droop = 4'd8;
            8'd97  : droop = 4'd8;
            8'd98  : droop = 4'd8;
            8'd99  : droop = 4'd9;
            8'd100 : droop = 4'd9;
            8'd101 : droop = 4'd9;
            8'd102 : droop = 4'd9;
            8'd103 : droop = 4'd9;
            8'd104 : droop = 4'd10;
            8'd105 : droop = 4'd10;
            8'd106 : droop = 4'd10;
            8'd107 : droop = 4'd10;
            8'd108 : droop = 4'd10;
            8'd109 : droop = 4'd11;
            8'd110 : droop = 4'd11;
            8'd111 : droop = 4'd11;
            8'd112 : droop = 4'd11;
            8'd113 : droop = 4'd11;
            8'd114 : droop = 4'd12;
            8'd115 : droop = 4'd12;
            8'd116 : droop = 4'd12;
            8'd117 : droop = 4'd12;
            8'd118 : droop = 4'd12;
            8'd119 : droop = 4'd13;
            8'd120 : droop = 4'd13;
            8'd121 : droop = 4'd13;
            8'd122 : droop = 4'd13;
            8'd123 : droop = 4'd13;
            8'd124 : droop = 4'd14;
            8'd125 : droop = 4'd14;
            8'd126 : droop = 4'd14;
            8'd127 : droop = 4'd14;
            8'd128 : droop = 4'd15;
            default : droop = 4'd0;
        endcase
    end

endmodule
