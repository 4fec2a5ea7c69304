module kokum_cp (
  input [15:0] rx0_data,
  input rx0_valid,
  input [15:0] rx1_data,
  input rx1_valid,
  output [15:0] pair_data,
  output pair_valid,
  input pair_stall,
  input clk_core,
  input clk_sys,
  input rst_n,
  input scan_en,
  input test_mode
);

  wire [15:0] rx0_data_in;
  wire [15:0] rx1_data_in;
  wire [15:0] pair_data_out;
  wire [15:0] pair_data_muxed;
  wire [7:0] scan_out;
  wire rx0_valid_in;
  wire rx1_valid_in;
  wire pair_valid_out;
  wire pair_stall_in;
  wire clk_core_in;
  wire clk_sys_in;
  wire rst_n_in;
  wire scan_en_in;
  wire test_mode_in;

  // west: port 0
  (* keep *)
  sg13g2_IOPadIn pad_rx0_data0 (
    .pad(rx0_data[0]),
    .p2c(rx0_data_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data1 (
    .pad(rx0_data[1]),
    .p2c(rx0_data_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data2 (
    .pad(rx0_data[2]),
    .p2c(rx0_data_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data3 (
    .pad(rx0_data[3]),
    .p2c(rx0_data_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data4 (
    .pad(rx0_data[4]),
    .p2c(rx0_data_in[4])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data5 (
    .pad(rx0_data[5]),
    .p2c(rx0_data_in[5])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data6 (
    .pad(rx0_data[6]),
    .p2c(rx0_data_in[6])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data7 (
    .pad(rx0_data[7]),
    .p2c(rx0_data_in[7])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data8 (
    .pad(rx0_data[8]),
    .p2c(rx0_data_in[8])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data9 (
    .pad(rx0_data[9]),
    .p2c(rx0_data_in[9])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data10 (
    .pad(rx0_data[10]),
    .p2c(rx0_data_in[10])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data11 (
    .pad(rx0_data[11]),
    .p2c(rx0_data_in[11])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data12 (
    .pad(rx0_data[12]),
    .p2c(rx0_data_in[12])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data13 (
    .pad(rx0_data[13]),
    .p2c(rx0_data_in[13])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data14 (
    .pad(rx0_data[14]),
    .p2c(rx0_data_in[14])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_data15 (
    .pad(rx0_data[15]),
    .p2c(rx0_data_in[15])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx0_valid (
    .pad(rx0_valid),
    .p2c(rx0_valid_in)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_west ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_west ();

  // north: port 1
  (* keep *)
  sg13g2_IOPadIn pad_rx1_data0 (
    .pad(rx1_data[0]),
    .p2c(rx1_data_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data1 (
    .pad(rx1_data[1]),
    .p2c(rx1_data_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data2 (
    .pad(rx1_data[2]),
    .p2c(rx1_data_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data3 (
    .pad(rx1_data[3]),
    .p2c(rx1_data_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data4 (
    .pad(rx1_data[4]),
    .p2c(rx1_data_in[4])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data5 (
    .pad(rx1_data[5]),
    .p2c(rx1_data_in[5])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data6 (
    .pad(rx1_data[6]),
    .p2c(rx1_data_in[6])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data7 (
    .pad(rx1_data[7]),
    .p2c(rx1_data_in[7])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data8 (
    .pad(rx1_data[8]),
    .p2c(rx1_data_in[8])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data9 (
    .pad(rx1_data[9]),
    .p2c(rx1_data_in[9])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data10 (
    .pad(rx1_data[10]),
    .p2c(rx1_data_in[10])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data11 (
    .pad(rx1_data[11]),
    .p2c(rx1_data_in[11])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data12 (
    .pad(rx1_data[12]),
    .p2c(rx1_data_in[12])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data13 (
    .pad(rx1_data[13]),
    .p2c(rx1_data_in[13])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data14 (
    .pad(rx1_data[14]),
    .p2c(rx1_data_in[14])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_data15 (
    .pad(rx1_data[15]),
    .p2c(rx1_data_in[15])
  );

  (* keep *)
  sg13g2_IOPadIn pad_rx1_valid (
    .pad(rx1_valid),
    .p2c(rx1_valid_in)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_north ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_north ();

  // east: pair port
  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data0 (
    .pad(pair_data[0]),
    .c2p(pair_data_muxed[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data1 (
    .pad(pair_data[1]),
    .c2p(pair_data_muxed[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data2 (
    .pad(pair_data[2]),
    .c2p(pair_data_muxed[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data3 (
    .pad(pair_data[3]),
    .c2p(pair_data_muxed[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data4 (
    .pad(pair_data[4]),
    .c2p(pair_data_muxed[4])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data5 (
    .pad(pair_data[5]),
    .c2p(pair_data_muxed[5])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data6 (
    .pad(pair_data[6]),
    .c2p(pair_data_muxed[6])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data7 (
    .pad(pair_data[7]),
    .c2p(pair_data_muxed[7])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data8 (
    .pad(pair_data[8]),
    .c2p(pair_data_muxed[8])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data9 (
    .pad(pair_data[9]),
    .c2p(pair_data_muxed[9])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data10 (
    .pad(pair_data[10]),
    .c2p(pair_data_muxed[10])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data11 (
    .pad(pair_data[11]),
    .c2p(pair_data_muxed[11])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data12 (
    .pad(pair_data[12]),
    .c2p(pair_data_muxed[12])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data13 (
    .pad(pair_data[13]),
    .c2p(pair_data_muxed[13])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data14 (
    .pad(pair_data[14]),
    .c2p(pair_data_muxed[14])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_data15 (
    .pad(pair_data[15]),
    .c2p(pair_data_muxed[15])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_pair_valid (
    .pad(pair_valid),
    .c2p(pair_valid_out)
  );

  (* keep *)
  sg13g2_IOPadIn pad_pair_stall (
    .pad(pair_stall),
    .p2c(pair_stall_in)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_east ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_east ();

  // south: clocks, reset and test
  (* keep *)
  sg13g2_IOPadIn pad_clk_core (
    .pad(clk_core),
    .p2c(clk_core_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_clk_sys (
    .pad(clk_sys),
    .p2c(clk_sys_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  (* keep *)
  sg13g2_IOPadIn pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_south0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_south1 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_south0 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_south1 ();

  // scan chain outputs share the pair data pads
  sg13g2_mux2_1 u_scan_mux0 (
    .A0(pair_data_out[0]),
    .A1(scan_out[0]),
    .S(test_mode_in),
    .X(pair_data_muxed[0])
  );

  sg13g2_mux2_1 u_scan_mux1 (
    .A0(pair_data_out[1]),
    .A1(scan_out[1]),
    .S(test_mode_in),
    .X(pair_data_muxed[1])
  );

  sg13g2_mux2_1 u_scan_mux2 (
    .A0(pair_data_out[2]),
    .A1(scan_out[2]),
    .S(test_mode_in),
    .X(pair_data_muxed[2])
  );

  sg13g2_mux2_1 u_scan_mux3 (
    .A0(pair_data_out[3]),
    .A1(scan_out[3]),
    .S(test_mode_in),
    .X(pair_data_muxed[3])
  );

  sg13g2_mux2_1 u_scan_mux4 (
    .A0(pair_data_out[4]),
    .A1(scan_out[4]),
    .S(test_mode_in),
    .X(pair_data_muxed[4])
  );

  sg13g2_mux2_1 u_scan_mux5 (
    .A0(pair_data_out[5]),
    .A1(scan_out[5]),
    .S(test_mode_in),
    .X(pair_data_muxed[5])
  );

  sg13g2_mux2_1 u_scan_mux6 (
    .A0(pair_data_out[6]),
    .A1(scan_out[6]),
    .S(test_mode_in),
    .X(pair_data_muxed[6])
  );

  sg13g2_mux2_1 u_scan_mux7 (
    .A0(pair_data_out[7]),
    .A1(scan_out[7]),
    .S(test_mode_in),
    .X(pair_data_muxed[7])
  );

  assign pair_data_muxed[15:8] = pair_data_out[15:8];

  kokum_core u_core (
    .clk_core(clk_core_in),
    .clk_sys(clk_sys_in),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .scan_in(rx0_data_in[7:0]),
    .scan_out(scan_out),
    .rx0_data(rx0_data_in),
    .rx0_valid(rx0_valid_in),
    .rx1_data(rx1_data_in),
    .rx1_valid(rx1_valid_in),
    .pair_stall(pair_stall_in),
    .pair_data(pair_data_out),
    .pair_valid(pair_valid_out)
  );

endmodule
