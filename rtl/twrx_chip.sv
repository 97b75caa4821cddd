// Kalgoorlie-TWRX die: the pad ring around twrx_core
module twrx_chip (
    input  logic [7:0] adc_data,
    input  logic       adc_clk,
    input  logic       rst_n,
    input  logic       clk,
    input  logic       pps,
    input  logic       ring_clk,
    input  logic       ring_frame,
    input  logic       ring_sdi,
    output logic       ring_sdo,
    output logic       ring_irq,
    output logic [3:0] scan_out,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       bist_en,
    input  logic [3:0] scan_in
);

    // Core side of the signal pads
    logic [7:0] core_adc_data;
    logic       core_adc_clk;
    logic       core_rst_n;
    logic       core_clk;
    logic       core_pps;
    logic       core_ring_clk;
    logic       core_ring_frame;
    logic       core_ring_sdi;
    logic       core_ring_sdo;
    logic       core_ring_irq;
    logic [3:0] core_scan_out;
    logic       core_test_mode;
    logic       core_scan_en;
    logic       core_bist_en;
    logic [3:0] core_scan_in;

    // West side, south to north
    (* keep *) sg13g2_IOPadIOVss u_pad_w01_iovss ();
    (* keep *) sg13g2_IOPadVdd u_pad_w02_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_w03_vss ();

    sg13g2_IOPadIn u_pad_adc_data0 (
        .pad (adc_data[0]),
        .p2c (core_adc_data[0])
    );

    sg13g2_IOPadIn u_pad_adc_data1 (
        .pad (adc_data[1]),
        .p2c (core_adc_data[1])
    );

    sg13g2_IOPadIn u_pad_adc_data2 (
        .pad (adc_data[2]),
        .p2c (core_adc_data[2])
    );

    sg13g2_IOPadIn u_pad_adc_data3 (
        .pad (adc_data[3]),
        .p2c (core_adc_data[3])
    );

    sg13g2_IOPadIn u_pad_adc_clk (
        .pad (adc_clk),
        .p2c (core_adc_clk)
    );

    sg13g2_IOPadIn u_pad_adc_data4 (
        .pad (adc_data[4]),
        .p2c (core_adc_data[4])
    );

    sg13g2_IOPadIn u_pad_adc_data5 (
        .pad (adc_data[5]),
        .p2c (core_adc_data[5])
    );

    sg13g2_IOPadIn u_pad_adc_data6 (
        .pad (adc_data[6]),
        .p2c (core_adc_data[6])
    );

    sg13g2_IOPadIn u_pad_adc_data7 (
        .pad (adc_data[7]),
        .p2c (core_adc_data[7])
    );

    (* keep *) sg13g2_IOPadVdd u_pad_w13_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_w14_vss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_w15_iovdd ();

    // South side, west to east
    (* keep *) sg13g2_IOPadIOVdd u_pad_s01_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_s02_iovss ();
    (* keep *) sg13g2_IOPadVdd u_pad_s03_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_s04_vss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_s05_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_s06_iovss ();

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn u_pad_pps (
        .pad (pps),
        .p2c (core_pps)
    );

    (* keep *) sg13g2_IOPadIOVss u_pad_s10_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_s11_iovdd ();
    (* keep *) sg13g2_IOPadVdd u_pad_s12_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_s13_vss ();
    (* keep *) sg13g2_IOPadIOVss u_pad_s14_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_s15_iovdd ();

    // East side, south to north
    (* keep *) sg13g2_IOPadIOVss u_pad_e01_iovss ();
    (* keep *) sg13g2_IOPadVdd u_pad_e02_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_e03_vss ();

    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (core_ring_clk)
    );

    sg13g2_IOPadIn u_pad_ring_frame (
        .pad (ring_frame),
        .p2c (core_ring_frame)
    );

    sg13g2_IOPadIn u_pad_ring_sdi (
        .pad (ring_sdi),
        .p2c (core_ring_sdi)
    );

    sg13g2_IOPadOut4mA u_pad_ring_sdo (
        .pad (ring_sdo),
        .c2p (core_ring_sdo)
    );

    sg13g2_IOPadOut4mA u_pad_ring_irq (
        .pad (ring_irq),
        .c2p (core_ring_irq)
    );

    sg13g2_IOPadOut16mA u_pad_scan_out0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    (* keep *) sg13g2_IOPadIOVdd u_pad_e13_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_e14_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_e15_iovdd ();

    // North side, west to east
    (* keep *) sg13g2_IOPadIOVdd u_pad_n01_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n02_iovss ();
    (* keep *) sg13g2_IOPadVdd u_pad_n03_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_n04_vss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_n05_iovdd ();

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_bist_en (
        .pad (bist_en),
        .p2c (core_bist_en)
    );

    sg13g2_IOPadIn u_pad_scan_in0 (
        .pad (scan_in[0]),
        .p2c (core_scan_in[0])
    );

    sg13g2_IOPadIn u_pad_scan_in1 (
        .pad (scan_in[1]),
        .p2c (core_scan_in[1])
    );

    sg13g2_IOPadIn u_pad_scan_in2 (
        .pad (scan_in[2]),
        .p2c (core_scan_in[2])
    );

    sg13g2_IOPadIn u_pad_scan_in3 (
        .pad (scan_in[3]),
        .p2c (core_scan_in[3])
    );

    (* keep *) sg13g2_IOPadIOVss u_pad_n13_iovss ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_n14_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_n15_iovss ();

    twrx_core u_core (
        .adc_data   (core_adc_data),
        .adc_clk    (core_adc_clk),
        .rst_n      (core_rst_n),
        .clk        (core_clk),
        .pps        (core_pps),
        .ring_clk   (core_ring_clk),
        .ring_frame (core_ring_frame),
        .ring_sdi   (core_ring_sdi),
        .ring_sdo   (core_ring_sdo),
        .ring_irq   (core_ring_irq),
        .scan_out   (core_scan_out),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .bist_en    (core_bist_en),
        .scan_in    (core_scan_in)
    );

endmodule
