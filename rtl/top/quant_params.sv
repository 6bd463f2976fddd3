module quant_params (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  qindex,
  output logic        done,
  output logic [14:0] dc_q,
  output logic [14:0] ac_q,
  output logic [15:0] dc_quant,
  output logic [15:0] ac_quant,
  output logic [1:0]  qctx
);

  // AV1 Bitstream & Decoding Process Specification, section 7.12.2, Dc_Qlookup[1]
  localparam logic [12:0] DC_QLOOKUP [256] = '{
    4, 9, 10, 13, 15, 17, 20, 22, 25, 28, 31, 34, 37, 40, 43, 47,
    50, 53, 57, 60, 64, 68, 71, 75, 78, 82, 86, 90, 93, 97, 101, 105,
    109, 113, 116, 120, 124, 128, 132, 136, 140, 143, 147, 151, 155, 159, 163, 166,
    170, 174, 178, 182, 185, 189, 193, 197, 200, 204, 208, 212, 215, 219, 223, 226,
    230, 233, 237, 241, 244, 248, 251, 255, 259, 262, 266, 269, 273, 276, 280, 283,
    287, 290, 293, 297, 300, 304, 307, 310, 314, 317, 321, 324, 327, 331, 334, 337,
    343, 350, 356, 362, 369, 375, 381, 387, 394, 400, 406, 412, 418, 424, 430, 436,
    442, 448, 454, 460, 466, 472, 478, 484, 490, 499, 507, 516, 525, 533, 542, 550,
    559, 567, 576, 584, 592, 601, 609, 617, 625, 634, 644, 655, 666, 676, 687, 698,
    708, 718, 729, 739, 749, 759, 770, 782, 795, 807, 819, 831, 844, 856, 868, 880,
    891, 906, 920, 933, 947, 961, 975, 988, 1001, 1015, 1030, 1045, 1061, 1076, 1090, 1105,
    1120, 1137, 1153, 1170, 1186, 1202, 1218, 1236, 1253, 1271, 1288, 1306, 1323, 1342, 1361, 1379,
    1398, 1416, 1436, 1456, 1476, 1496, 1516, 1537, 1559, 1580, 1601, 1624, 1647, 1670, 1692, 1717,
    1741, 1766, 1791, 1817, 1844, 1871, 1900, 1929, 1958, 1990, 2021, 2054, 2088, 2123, 2159, 2197,
    2236, 2276, 2319, 2363, 2410, 2458, 2508, 2561, 2616, 2675, 2737, 2802, 2871, 2944, 3020, 3102,
    3188, 3280, 3375, 3478, 3586, 3702, 3823, 3953, 4089, 4236, 4394, 4559, 4737, 4929, 5130, 5347
  };

  // AV1 Bitstream & Decoding Process Specification, section 7.12.2, Ac_Qlookup[1]
  localparam logic [12:0] AC_QLOOKUP [256] = '{
    4, 9, 11, 13, 16, 18, 21, 24, 27, 30, 33, 37, 40, 44, 48, 51,
    55, 59, 63, 67, 71, 75, 79, 83, 88, 92, 96, 100, 105, 109, 114, 118,
    122, 127, 131, 136, 140, 145, 149, 154, 158, 163, 168, 172, 177, 181, 186, 190,
    195, 199, 204, 208, 213, 217, 222, 226, 231, 235, 240, 244, 249, 253, 258, 262,
    267, 271, 275, 280, 284, 289, 293, 297, 302, 306, 311, 315, 319, 324, 328, 332,
    337, 341, 345, 349, 354, 358, 362, 367, 371, 375, 379, 384, 388, 392, 396, 401,
    409, 417, 425, 433, 441, 449, 458, 466, 474, 482, 490, 498, 506, 514, 523, 531,
    539, 547, 555, 563, 571, 579, 588, 596, 604, 616, 628, 640, 652, 664, 676, 688,
    700, 713, 725, 737, 749, 761, 773, 785, 797, 809, 825, 841, 857, 873, 889, 905,
    922, 938, 954, 970, 986, 1002, 1018, 1038, 1058, 1078, 1098, 1118, 1138, 1158, 1178, 1198,
    1218, 1242, 1266, 1290, 1314, 1338, 1362, 1386, 1411, 1435, 1463, 1491, 1519, 1547, 1575, 1603,
    1631, 1663, 1695, 1727, 1759, 1791, 1823, 1859, 1895, 1931, 1967, 2003, 2039, 2079, 2119, 2159,
    2199, 2239, 2283, 2327, 2371, 2415, 2459, 2507, 2555, 2603, 2651, 2703, 2755, 2807, 2859, 2915,
    2971, 3027, 3083, 3143, 3203, 3263, 3327, 3391, 3455, 3523, 3591, 3659, 3731, 3803, 3876, 3952,
    4028, 4104, 4184, 4264, 4348, 4432, 4516, 4604, 4692, 4784, 4876, 4972, 5068, 5168, 5268, 5372,
    5476, 5584, 5692, 5804, 5916, 6032, 6148, 6268, 6388, 6512, 6640, 6768, 6900, 7036, 7172, 7312
  };

  logic [7:0]  qindex_held;
  logic        lookup;
  logic        busy;
  logic [3:0]  count;
  logic [13:0] dc_shifted;
  logic [13:0] ac_shifted;
  logic [13:0] dc_divisor;
  logic [13:0] ac_divisor;
  logic        dc_fits;
  logic        ac_fits;
  logic [12:0] dc_remainder;
  logic [12:0] ac_remainder;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      busy <= 1'b0;
      count <= 4'd0;
      done <= 1'b0;
    end else begin
      lookup <= start;
      done <= busy && (count == 4'd15) && !start;
      if (start) begin
        busy <= 1'b0;
      end else if (lookup) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // the lookup and the division are clocked only while they run
  logic quant_enable;
  logic quant_clk;

  assign quant_enable = start | lookup | busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (quant_enable),
    .test_enable (scan_en),
    .gated_clk   (quant_clk)
  );

  // table lookup
  always_ff @(posedge quant_clk) begin
    if (start) begin
      qindex_held <= qindex;
    end
    if (lookup) begin
      dc_q <= {2'b00, DC_QLOOKUP[qindex_held]};
      ac_q <= {2'b00, AC_QLOOKUP[qindex_held]};
      if (qindex_held <= 8'd20) begin
        qctx <= 2'd0;
      end else if (qindex_held <= 8'd60) begin
        qctx <= 2'd1;
      end else if (qindex_held <= 8'd120) begin
        qctx <= 2'd2;
      end else begin
        qctx <= 2'd3;
      end
    end
  end

  // 65536 / q by restoring division, one quotient bit per cycle
  assign dc_shifted = {dc_remainder, 1'b0};
  assign ac_shifted = {ac_remainder, 1'b0};
  assign dc_divisor = {1'b0, dc_q[12:0]};
  assign ac_divisor = {1'b0, ac_q[12:0]};
  assign dc_fits = dc_shifted >= dc_divisor;
  assign ac_fits = ac_shifted >= ac_divisor;

  always_ff @(posedge quant_clk) begin
    if (lookup) begin
      dc_remainder <= 13'd1;
      ac_remainder <= 13'd1;
    end else if (busy) begin
      dc_remainder <= dc_fits ? 13'(dc_shifted - dc_divisor) : dc_shifted[12:0];
      ac_remainder <= ac_fits ? 13'(ac_shifted - ac_divisor) : ac_shifted[12:0];
      dc_quant <= {dc_quant[14:0], dc_fits};
      ac_quant <= {ac_quant[14:0], ac_fits};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (!start && !lookup && !busy) |-> !quant_enable);

endmodule
