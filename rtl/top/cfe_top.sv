// ============================================================================
// cfe_top.sv : Noatak-CFE top level with four slices
// ============================================================================
module cfe_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev0_valid,
  output logic         ev0_ready,
  input  logic [127:0] ev0_data,
  input  logic         ev1_valid,
  output logic         ev1_ready,
  input  logic [127:0] ev1_data,
  input  logic         ev2_valid,
  output logic         ev2_ready,
  input  logic [127:0] ev2_data,
  input  logic         ev3_valid,
  output logic         ev3_ready,
  input  logic [127:0] ev3_data,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         pmc_p23_off_req,
  input  logic         pmc_p23_pwr_ok,
  output logic         pmc_p23_off_ack,

  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // Output bundle of slices 2 and 3, in clamp order
  localparam int CLAMPED = 170;

  logic                    core_rst_n;
  logic                    ahb_rst_n;

  logic [3:0]              slice_clk;
  logic [3:0]              slice_rst_n;
  logic [3:0]              slice_ev_valid;
  logic [3:0]              slice_ev_ready;
  logic [3:0][127:0]       slice_ev_data;
  logic [3:0]              slice_fb_valid;
  logic [3:0]              slice_fb_last;
  logic [3:0][127:0]       slice_fb_data;
  logic [3:0]              slice_fb_ready;
  logic [3:0]              slice_reg_req;
  logic                    slice_reg_write;
  logic [7:0]              slice_reg_addr;
  logic [31:0]             slice_reg_wdata;
  logic [3:0]              slice_reg_ack;
  logic [3:0][31:0]        slice_reg_rdata;
  logic [3:2]              slice_idle;
  logic [3:2]              slice_init_done;
  logic [3:0][3:0]         slice_scan_out;

  logic [3:2]              raw_ev_ready;
  logic [3:2]              raw_fb_valid;
  logic [3:2]              raw_fb_last;
  logic [3:2][127:0]       raw_fb_data;
  logic [3:2]              raw_reg_ack;
  logic [3:2][31:0]        raw_reg_rdata;
  logic [3:2]              raw_idle;
  logic [3:2]              raw_init_done;
  logic [3:2][3:0]         raw_scan_out;
  logic [3:2][CLAMPED-1:0] raw_outputs;
  logic [3:2][CLAMPED-1:0] clamped_outputs;

  logic                    p23_isolate;
  logic                    p23_clamp;
  logic                    p23_slice_reset;
  logic                    p23_clock_enable;
  logic                    p23_hold;
  logic                    p23_run;
  logic [5:0]              power_status;
  logic                    p23_pass;
  logic                    p23_access_busy;
  logic                    p23_empty;

  logic                    ahb_start;
  logic                    ahb_write;
  logic [14:0]             ahb_addr;
  logic [31:0]             ahb_wdata;
  logic                    ahb_done;
  logic                    ahb_error;
  logic [31:0]             ahb_rdata;
  logic                    ahb_core_down;
  logic                    ahb_core_in_reset;
  logic                    bus_req;
  logic                    bus_write;
  logic [14:0]             bus_addr;
  logic [31:0]             bus_wdata;
  logic                    bus_busy;
  logic                    bus_ack;
  logic                    bus_error;
  logic [31:0]             bus_rdata;

  logic                    table_req;
  logic [1:0]              table_select;
  logic                    table_write;
  logic [10:0]             table_row;
  logic [1:0]              table_word;
  logic [31:0]             table_wdata;
  logic                    table_ack;
  logic [31:0]             table_rdata;
  logic [47:0]             src_mac;
  logic [127:0]            src_ip;
  logic [15:0]             udp_source_port;

  logic                    slot_end;
  logic                    record_valid;
  logic [178:0]            record;
  logic                    record_take;
  logic                    packet_load;
  logic [178:0]            packet_record;
  logic [23:0]             packet_qp;
  logic [5:0]              packet_dscp;
  logic [47:0]             packet_mac;
  logic [127:0]            packet_ip;
  logic                    packet_free;
  logic                    no_path;
  logic                    packet_sent;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  cfe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  cfe_reset_sync u_ahb_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .sync_rst_n  (ahb_rst_n)
  );

  // Slice resets, one register per slice. The synchronized core reset clears
  // them at once, so that the slices are in reset from power-up and not only
  // from the first clock edge; they are released on a clock edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_rst_n <= '0;
    end else begin
      slice_rst_n[0] <= 1'b1;
      slice_rst_n[1] <= 1'b1;
      slice_rst_n[2] <= !p23_slice_reset;
      slice_rst_n[3] <= !p23_slice_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Slice clocks
  // --------------------------------------------------------------------------
  assign slice_clk[0] = clk;
  assign slice_clk[1] = clk;

  cfe_clock_gate u_clock_gate2 (
    .clk         (clk),
    .enable      (p23_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[2])
  );

  cfe_clock_gate u_clock_gate3 (
    .clk         (clk),
    .enable      (p23_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[3])
  );

  // --------------------------------------------------------------------------
  // Event ports
  // --------------------------------------------------------------------------
  // Events pass straight to the slices. The synchronized core reset, which
  // asserts at once, gates every ready ahead of the slices' own registered
  // reset.
  assign p23_pass = core_rst_n && !p23_hold;

  assign slice_ev_data[0]  = ev0_data;
  assign slice_ev_data[1]  = ev1_data;
  assign slice_ev_data[2]  = ev2_data;
  assign slice_ev_data[3]  = ev3_data;
  assign slice_ev_valid[0] = ev0_valid;
  assign slice_ev_valid[1] = ev1_valid;
  assign slice_ev_valid[2] = ev2_valid && !p23_hold;
  assign slice_ev_valid[3] = ev3_valid && !p23_hold;

  assign ev0_ready = slice_ev_ready[0] && core_rst_n;
  assign ev1_ready = slice_ev_ready[1] && core_rst_n;
  assign ev2_ready = slice_ev_ready[2] && p23_pass;
  assign ev3_ready = slice_ev_ready[3] && p23_pass;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  cfe_slice u_slice0 (
    .clk       (slice_clk[0]),
    .rst_n     (slice_rst_n[0]),
    .ev_valid  (slice_ev_valid[0]),
    .ev_ready  (slice_ev_ready[0]),
    .ev_data   (slice_ev_data[0]),
    .fb_valid  (slice_fb_valid[0]),
    .fb_last   (slice_fb_last[0]),
    .fb_data   (slice_fb_data[0]),
    .fb_ready  (slice_fb_ready[0]),
    .reg_req   (slice_reg_req[0]),
    .reg_write (slice_reg_write),
    .reg_addr  (slice_reg_addr),
    .reg_wdata (slice_reg_wdata),
    .reg_ack   (slice_reg_ack[0]),
    .reg_rdata (slice_reg_rdata[0]),
    .idle      (),
    .init_done (),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (slice_scan_out[0])
  );

  cfe_slice u_slice1 (
    .clk       (slice_clk[1]),
    .rst_n     (slice_rst_n[1]),
    .ev_valid  (slice_ev_valid[1]),
    .ev_ready  (slice_ev_ready[1]),
    .ev_data   (slice_ev_data[1]),
    .fb_valid  (slice_fb_valid[1]),
    .fb_last   (slice_fb_last[1]),
    .fb_data   (slice_fb_data[1]),
    .fb_ready  (slice_fb_ready[1]),
    .reg_req   (slice_reg_req[1]),
    .reg_write (slice_reg_write),
    .reg_addr  (slice_reg_addr),
    .reg_wdata (slice_reg_wdata),
    .reg_ack   (slice_reg_ack[1]),
    .reg_rdata (slice_reg_rdata[1]),
    .idle      (),
    .init_done (),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (slice_scan_out[1])
  );

  cfe_slice u_slice2 (
    .clk       (slice_clk[2]),
    .rst_n     (slice_rst_n[2]),
    .ev_valid  (slice_ev_valid[2]),
    .ev_ready  (raw_ev_ready[2]),
    .ev_data   (slice_ev_data[2]),
    .fb_valid  (raw_fb_valid[2]),
    .fb_last   (raw_fb_last[2]),
    .fb_data   (raw_fb_data[2]),
    .fb_ready  (slice_fb_ready[2]),
    .reg_req   (slice_reg_req[2]),
    .reg_write (slice_reg_write),
    .reg_addr  (slice_reg_addr),
    .reg_wdata (slice_reg_wdata),
    .reg_ack   (raw_reg_ack[2]),
    .reg_rdata (raw_reg_rdata[2]),
    .idle      (raw_idle[2]),
    .init_done (raw_init_done[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (raw_scan_out[2])
  );

  cfe_slice u_slice3 (
    .clk       (slice_clk[3]),
    .rst_n     (slice_rst_n[3]),
    .ev_valid  (slice_ev_valid[3]),
    .ev_ready  (raw_ev_ready[3]),
    .ev_data   (slice_ev_data[3]),
    .fb_valid  (raw_fb_valid[3]),
    .fb_last   (raw_fb_last[3]),
    .fb_data   (raw_fb_data[3]),
    .fb_ready  (slice_fb_ready[3]),
    .reg_req   (slice_reg_req[3]),
    .reg_write (slice_reg_write),
    .reg_addr  (slice_reg_addr),
    .reg_wdata (slice_reg_wdata),
    .reg_ack   (raw_reg_ack[3]),
    .reg_rdata (raw_reg_rdata[3]),
    .idle      (raw_idle[3]),
    .init_done (raw_init_done[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (raw_scan_out[3])
  );

  // --------------------------------------------------------------------------
  // Isolation of slices 2 and 3
  // --------------------------------------------------------------------------
  // The clamps pass while scan_en is high, so that a pattern shifted through
  // the sequencer's isolation register cannot hide the chains of slices 2
  // and 3. scan_en must therefore stay low while VDD_P23 is off.
  assign p23_clamp = p23_isolate & ~scan_en;

  for (genvar slice = 2; slice < 4; slice++) begin : gen_isolation
    assign raw_outputs[slice] = {raw_ev_ready[slice], raw_fb_valid[slice], raw_fb_last[slice],
                                 raw_fb_data[slice], raw_reg_ack[slice], raw_reg_rdata[slice],
                                 raw_idle[slice], raw_init_done[slice], raw_scan_out[slice]};

    for (genvar bit_index = 0; bit_index < CLAMPED; bit_index++) begin : gen_clamp
      cfe_iso_clamp u_clamp (
        .data_in  (raw_outputs[slice][bit_index]),
        .isolate  (p23_clamp),
        .data_out (clamped_outputs[slice][bit_index])
      );
    end

    assign {slice_ev_ready[slice], slice_fb_valid[slice], slice_fb_last[slice],
            slice_fb_data[slice], slice_reg_ack[slice], slice_reg_rdata[slice],
            slice_idle[slice], slice_init_done[slice], slice_scan_out[slice]} = clamped_outputs[slice];
  end

  // --------------------------------------------------------------------------
  // Power sequencer
  // --------------------------------------------------------------------------
  cfe_p23_ctrl u_p23_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pmc_off_req     (pmc_p23_off_req),
    .pmc_pwr_ok      (pmc_p23_pwr_ok),
    .pmc_off_ack     (pmc_p23_off_ack),
    .slice_idle      (slice_idle),
    .slice_init_done (slice_init_done),
    .queues_empty    (p23_empty),
    .access_busy     (p23_access_busy),
    .isolate         (p23_isolate),
    .slice_reset     (p23_slice_reset),
    .clock_enable    (p23_clock_enable),
    .event_hold      (p23_hold),
    .run             (p23_run),
    .power_status    (power_status)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  cfe_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr[16:0]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .access_start  (ahb_start),
    .access_write  (ahb_write),
    .access_addr   (ahb_addr),
    .access_wdata  (ahb_wdata),
    .access_done   (ahb_done),
    .access_error  (ahb_error),
    .access_rdata  (ahb_rdata),
    .core_down     (ahb_core_down),
    .core_in_reset (ahb_core_in_reset)
  );

  cfe_reg_bridge u_reg_bridge (
    .hclk              (hclk),
    .ahb_rst_n         (ahb_rst_n),
    .ahb_start         (ahb_start),
    .ahb_write         (ahb_write),
    .ahb_addr          (ahb_addr),
    .ahb_wdata         (ahb_wdata),
    .ahb_done          (ahb_done),
    .ahb_error         (ahb_error),
    .ahb_rdata         (ahb_rdata),
    .ahb_core_down     (ahb_core_down),
    .ahb_core_in_reset (ahb_core_in_reset),
    .clk               (clk),
    .core_reset_pin_n  (rst_n),
    .core_rst_n        (core_rst_n),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_busy          (bus_busy),
    .bus_ack           (bus_ack),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata)
  );

  cfe_reg_fabric u_reg_fabric (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_busy        (bus_busy),
    .bus_ack         (bus_ack),
    .bus_error       (bus_error),
    .bus_rdata       (bus_rdata),
    .slice_req       (slice_reg_req),
    .slice_write     (slice_reg_write),
    .slice_addr      (slice_reg_addr),
    .slice_wdata     (slice_reg_wdata),
    .slice_ack       (slice_reg_ack),
    .slice_rdata     (slice_reg_rdata),
    .table_req       (table_req),
    .table_select    (table_select),
    .table_write     (table_write),
    .table_row       (table_row),
    .table_word      (table_word),
    .table_wdata     (table_wdata),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata),
    .src_mac         (src_mac),
    .src_ip          (src_ip),
    .udp_source_port (udp_source_port),
    .notify_sent     (packet_sent),
    .no_path         (no_path),
    .power_status    (power_status),
    .p23_run         (p23_run),
    .p23_access_busy (p23_access_busy)
  );

  // --------------------------------------------------------------------------
  // Notification builder
  // --------------------------------------------------------------------------
  cfe_fb_ingress u_fb_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fb_valid     (slice_fb_valid),
    .fb_last      (slice_fb_last),
    .fb_data      (slice_fb_data),
    .fb_ready     (slice_fb_ready),
    .slot_end     (slot_end),
    .record_valid (record_valid),
    .record       (record),
    .record_take  (record_take),
    .p23_empty    (p23_empty)
  );

  cfe_lookup u_lookup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_end      (slot_end),
    .record_valid  (record_valid),
    .record        (record),
    .record_take   (record_take),
    .table_req     (table_req),
    .table_select  (table_select),
    .table_write   (table_write),
    .table_row     (table_row),
    .table_word    (table_word),
    .table_wdata   (table_wdata),
    .table_ack     (table_ack),
    .table_rdata   (table_rdata),
    .packet_load   (packet_load),
    .packet_record (packet_record),
    .packet_qp     (packet_qp),
    .packet_dscp   (packet_dscp),
    .packet_mac    (packet_mac),
    .packet_ip     (packet_ip),
    .packet_free   (packet_free),
    .no_path       (no_path)
  );

  cfe_pkt_build u_pkt_build (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .packet_load     (packet_load),
    .packet_record   (packet_record),
    .packet_qp       (packet_qp),
    .packet_dscp     (packet_dscp),
    .packet_mac      (packet_mac),
    .packet_ip       (packet_ip),
    .packet_free     (packet_free),
    .src_mac         (src_mac),
    .src_ip          (src_ip),
    .udp_source_port (udp_source_port),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .packet_sent     (packet_sent)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains 16 to 20 belong to the top and are stitched by the scan flow,
  // which gates their ends as below. Every scan output reads 0 while
  // scan_en is low, so that the chains' contents never reach the pins in
  // functional operation.
  assign scan_out[15:0]  = {slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]} & {16{scan_en}};
  assign scan_out[20:16] = '0;

endmodule
