// Etawah home agent of one memory channel, base revision.
module etawah_ha #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_se,                  // read by the scan chains the flow inserts
  input  logic [16:0]  test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  test_so,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Fabric
  input  logic         fab_req_in_valid,
  input  logic [95:0]  fab_req_in_flit,
  output logic [1:0]   fab_req_in_credit,
  output logic         fab_req_out_valid,
  output logic [95:0]  fab_req_out_flit,
  input  logic         fab_req_out_credit,
  input  logic         fab_rsp_in_valid,
  input  logic [31:0]  fab_rsp_in_flit,
  output logic         fab_rsp_in_credit,
  output logic         fab_rsp_out_valid,
  output logic [31:0]  fab_rsp_out_flit,
  input  logic         fab_rsp_out_credit,
  input  logic         fab_dat_in_valid,
  input  logic [47:0]  fab_dat_in_hdr,
  input  logic [511:0] fab_dat_in_data,
  input  logic [63:0]  fab_dat_in_mask,
  output logic         fab_dat_in_credit,
  output logic         fab_dat_out_valid,
  output logic [47:0]  fab_dat_out_hdr,
  output logic [511:0] fab_dat_out_data,
  output logic [63:0]  fab_dat_out_mask,
  input  logic         fab_dat_out_credit,

  // Memory controller
  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic [63:0]  mc_cmd,
  output logic         mc_wdata_valid,
  input  logic         mc_wdata_ready,
  output logic [511:0] mc_wdata,
  input  logic         mc_rdata_valid,
  output logic         mc_rdata_ready,
  input  logic [511:0] mc_rdata,
  input  logic [7:0]   mc_rdata_tag,
  input  logic         mc_rdata_poison
);

  import ha_pkg::*;

  localparam int ENTRIES = TRACKER_ENTRIES;

  // Scan chains are stitched by the flow, which drives test_so
  assign test_so = '0;

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;
  logic core_rst_ahb_n;                          // the core reset on hclk, for the AHB slave

  ha_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  ha_reset_sync u_ahb_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (ahb_rst_n)
  );

  ha_reset_sync u_core_reset_ahb (
    .clk       (hclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_ahb_n)
  );

  // INGRESS
  logic                read_valid;
  logic                read_known;
  logic                read_shared;
  logic [2:0]          read_source;
  logic [TXN_W-1:0]    read_txn;
  logic [LINE_W-1:0]   read_line;
  logic [ATTR_W-1:0]   read_attr;
  logic                read_pop;
  logic                wb_valid;
  logic [2:0]          wb_source;
  logic [TXN_W-1:0]    wb_txn;
  logic [LINE_W-1:0]   wb_line;
  logic                wb_pop;
  logic                rsp_valid;
  logic [3:0]          rsp_opcode;
  logic [2:0]          rsp_source;
  logic [ENTRY_W-1:0]  rsp_entry;
  logic                rsp_pop;
  logic                dat_valid;
  logic [3:0]          dat_kind;
  logic [2:0]          dat_source;
  logic                dat_poison;
  logic [ENTRY_W-1:0]  dat_entry;
  logic [511:0]        dat_data;
  logic [63:0]         dat_mask;
  logic                dat_full;
  logic                dat_pop;

  ha_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .fab_req_in_valid  (fab_req_in_valid),
    .fab_req_in_flit   (fab_req_in_flit),
    .fab_req_in_credit (fab_req_in_credit),
    .fab_rsp_in_valid  (fab_rsp_in_valid),
    .fab_rsp_in_flit   (fab_rsp_in_flit),
    .fab_rsp_in_credit (fab_rsp_in_credit),
    .fab_dat_in_valid  (fab_dat_in_valid),
    .fab_dat_in_hdr    (fab_dat_in_hdr),
    .fab_dat_in_data   (fab_dat_in_data),
    .fab_dat_in_mask   (fab_dat_in_mask),
    .fab_dat_in_credit (fab_dat_in_credit),
    .read_valid        (read_valid),
    .read_known        (read_known),
    .read_shared       (read_shared),
    .read_source       (read_source),
    .read_txn          (read_txn),
    .read_line         (read_line),
    .read_attr         (read_attr),
    .read_pop          (read_pop),
    .wb_valid          (wb_valid),
    .wb_source         (wb_source),
    .wb_txn            (wb_txn),
    .wb_line           (wb_line),
    .wb_pop            (wb_pop),
    .rsp_valid         (rsp_valid),
    .rsp_opcode        (rsp_opcode),
    .rsp_source        (rsp_source),
    .rsp_entry         (rsp_entry),
    .rsp_pop           (rsp_pop),
    .dat_valid         (dat_valid),
    .dat_kind          (dat_kind),
    .dat_source        (dat_source),
    .dat_poison        (dat_poison),
    .dat_entry         (dat_entry),
    .dat_data          (dat_data),
    .dat_mask          (dat_mask),
    .dat_full          (dat_full),
    .dat_pop           (dat_pop)
  );

  // REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_in_reset;
  logic [7:0]  cfg_present;
  logic        cfg_drain_all;
  logic [8:0]  cfg_wm_high;
  logic [8:0]  cfg_wm_low;
  logic        inject_single;
  logic        inject_double;
  logic [2:0]  inject_lane;
  logic        inject_done;
  logic [5:0]  live_count;
  logic [8:0]  dirty_count;
  logic        ecc_event;
  logic [5:0]  ecc_set;
  logic [7:0]  ecc_ce_lanes;
  logic [7:0]  ecc_ue_lanes;

  ha_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .rst_n        (ahb_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_reset   (core_in_reset),
    .core_reset_n (core_rst_ahb_n)
  );

  ha_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_in_reset     (core_in_reset),
    .cfg_present       (cfg_present),
    .cfg_drain_all     (cfg_drain_all),
    .cfg_wm_high       (cfg_wm_high),
    .cfg_wm_low        (cfg_wm_low),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .inject_lane       (inject_lane),
    .inject_done       (inject_done),
    .stat_live_entries (live_count),
    .stat_dirty_lines  (dirty_count),
    .ecc_event         (ecc_event),
    .ecc_set           (ecc_set),
    .ecc_ce_lanes      (ecc_ce_lanes),
    .ecc_ue_lanes      (ecc_ue_lanes)
  );

  // TRACKER
  logic [SET_W-1:0]   dat_set;
  logic [1:0]         dat_way;
  logic               dat_forward_ok;
  logic [SET_W-1:0]   lookup_set;
  logic [SETS-1:0]    lookup_select;
  logic               t2_lookup;
  logic               t2_read;
  logic [TAG_W-1:0]   t2_tag;
  logic               t2_pin;
  logic [1:0]         t2_way;
  logic               t2_hit;
  logic               free_valid;
  logic [SET_W-1:0]   free_set;
  logic [1:0]         free_way;
  logic               force_valid;
  logic [SET_W-1:0]   force_set;
  logic               cross_drain_valid;
  logic [SET_W-1:0]   cross_drain_set;
  logic [1:0]         cross_drain_way;
  logic [LINE_W-1:0]  cross_drain_line;
  logic [ENTRY_W-1:0] cross_drain_entry;
  logic               cross_drain_ack;
  logic               drain_lookup_valid;
  logic [SET_W-1:0]   drain_lookup_set;
  logic               drain_lookup_take;
  logic               drain_done_valid;
  logic [ENTRY_W-1:0] drain_done_entry;
  logic               send_valid;
  logic [ENTRY_W-1:0] send_entry;
  logic [SET_W-1:0]   send_set;
  logic [1:0]         send_way;
  logic               slot_send;
  logic               send_grant;
  logic               slot_store;
  logic               slot_store_wb;
  logic               slot_answer;
  logic               slot_answer_shared;
  logic [2:0]         slot_source;
  logic [ENTRY_W-1:0] slot_entry;
  logic               slot_write;
  logic               slot_dirty;
  logic               slot_drain;
  logic [SET_W-1:0]   slot_set;
  logic [1:0]         slot_way;
  logic               mem_read_valid;
  logic [ENTRY_W-1:0] mem_read_entry;
  logic [LINE_W-1:0]  mem_read_line;
  logic               mem_read_grant;
  logic               mem_tag_valid;
  logic [ENTRY_W-1:0] mem_tag_entry;
  logic               mem_taken;
  logic               forward_commit;
  logic [ENTRY_W-1:0] forward_entry;
  logic               mem_dead;
  logic               mem_forward_ok;
  logic [SET_W-1:0]   mem_set;
  logic [1:0]         mem_way;
  logic [ENTRIES-1:0] line_valid;
  logic [3:0]         snoop_credits;
  logic [3:0]         grant_credits;
  logic [3:0]         data_credits;
  logic               snoop_load;
  logic               snoop_invalidate;
  logic [2:0]         snoop_requester;
  logic [7:0]         snoop_dest;
  logic [ENTRY_W-1:0] snoop_entry;
  logic [LINE_W-1:0]  snoop_line;
  logic               grant_load;
  logic [2:0]         grant_dest;
  logic [ENTRY_W-1:0] grant_entry;
  logic [TXN_W-1:0]   grant_txn;
  logic               data_load;
  logic [2:0]         data_dest;
  logic [1:0]         data_state;
  logic [ENTRY_W-1:0] data_entry;
  logic [TXN_W-1:0]   data_txn;
  logic [ATTR_W-1:0]  data_attr;
  logic [511:0]       out_line;
  logic               out_poison;

  ha_tracker #(.ENTRIES(ENTRIES)) u_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cfg_present       (cfg_present),
    .read_valid        (read_valid),
    .read_known        (read_known),
    .read_shared       (read_shared),
    .read_source       (read_source),
    .read_txn          (read_txn),
    .read_line         (read_line),
    .read_attr         (read_attr),
    .read_pop          (read_pop),
    .wb_valid          (wb_valid),
    .wb_source         (wb_source),
    .wb_txn            (wb_txn),
    .wb_line           (wb_line),
    .wb_pop            (wb_pop),
    .rsp_valid         (rsp_valid),
    .rsp_opcode        (rsp_opcode),
    .rsp_source        (rsp_source),
    .rsp_entry         (rsp_entry),
    .rsp_pop           (rsp_pop),
    .dat_valid         (dat_valid),
    .dat_kind          (dat_kind),
    .dat_source        (dat_source),
    .dat_entry         (dat_entry),
    .dat_pop           (dat_pop),
    .dat_full          (dat_full),
    .dat_set           (dat_set),
    .dat_way           (dat_way),
    .dat_forward_ok    (dat_forward_ok),
    .lookup_set        (lookup_set),
    .lookup_select     (lookup_select),
    .t2_lookup         (t2_lookup),
    .t2_read           (t2_read),
    .t2_tag            (t2_tag),
    .t2_pin            (t2_pin),
    .t2_way            (t2_way),
    .t2_hit            (t2_hit),
    .free_valid        (free_valid),
    .free_set          (free_set),
    .free_way          (free_way),
    .force_valid       (force_valid),
    .force_set         (force_set),
    .cross_drain_valid (cross_drain_valid),
    .cross_drain_set   (cross_drain_set),
    .cross_drain_way   (cross_drain_way),
    .cross_drain_line  (cross_drain_line),
    .cross_drain_entry (cross_drain_entry),
    .cross_drain_ack   (cross_drain_ack),
    .drain_lookup_valid (drain_lookup_valid),
    .drain_lookup_set  (drain_lookup_set),
    .drain_lookup_take (drain_lookup_take),
    .drain_done_valid  (drain_done_valid),
    .drain_done_entry  (drain_done_entry),
    .send_valid        (send_valid),
    .send_entry        (send_entry),
    .send_set          (send_set),
    .send_way          (send_way),
    .slot_send         (slot_send),
    .send_grant        (send_grant),
    .slot_store        (slot_store),
    .slot_store_wb     (slot_store_wb),
    .slot_answer       (slot_answer),
    .slot_answer_shared (slot_answer_shared),
    .slot_source       (slot_source),
    .slot_entry        (slot_entry),
    .slot_drain        (slot_drain),
    .slot_set          (slot_set),
    .mem_read_valid    (mem_read_valid),
    .mem_read_entry    (mem_read_entry),
    .mem_read_line     (mem_read_line),
    .mem_read_grant    (mem_read_grant),
    .mem_tag_valid     (mem_tag_valid),
    .mem_tag_entry     (mem_tag_entry),
    .mem_taken         (mem_taken),
    .forward_commit    (forward_commit),
    .forward_entry     (forward_entry),
    .mem_dead          (mem_dead),
    .mem_forward_ok    (mem_forward_ok),
    .mem_set           (mem_set),
    .mem_way           (mem_way),
    .line_valid        (line_valid),
    .snoop_credits     (snoop_credits),
    .grant_credits     (grant_credits),
    .snoop_load        (snoop_load),
    .snoop_invalidate  (snoop_invalidate),
    .snoop_requester   (snoop_requester),
    .snoop_dest        (snoop_dest),
    .snoop_entry       (snoop_entry),
    .snoop_line        (snoop_line),
    .grant_load        (grant_load),
    .grant_dest        (grant_dest),
    .grant_entry       (grant_entry),
    .grant_txn         (grant_txn),
    .data_load         (data_load),
    .data_dest         (data_dest),
    .data_state        (data_state),
    .data_entry        (data_entry),
    .data_txn          (data_txn),
    .data_attr         (data_attr),
    .live_count        (live_count)
  );

  // VICTIM BUFFER
  logic               drain_valid;
  logic [SET_W-1:0]   drain_set;
  logic [1:0]         drain_way;
  logic [LINE_W-1:0]  drain_line;
  logic               drain_cross;
  logic [ENTRY_W-1:0] drain_entry;
  logic               drain_grant;

  ha_vb_tags u_vb_tags (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg_wm_high   (cfg_wm_high),
    .cfg_wm_low    (cfg_wm_low),
    .cfg_drain_all (cfg_drain_all),
    .lookup_set    (lookup_set),
    .lookup_select (lookup_select),
    .t2_lookup     (t2_lookup),
    .t2_read       (t2_read),
    .t2_tag        (t2_tag),
    .t2_pin        (t2_pin),
    .t2_way        (t2_way),
    .t2_hit        (t2_hit),
    .free_valid    (free_valid),
    .free_set      (free_set),
    .free_way      (free_way),
    .slot_write    (slot_write),
    .slot_dirty    (slot_dirty),
    .slot_drain    (slot_drain),
    .slot_set      (slot_set),
    .slot_way      (slot_way),
    .force_valid   (force_valid),
    .force_set     (force_set),
    .cross_valid   (cross_drain_valid),
    .cross_set     (cross_drain_set),
    .cross_way     (cross_drain_way),
    .cross_line    (cross_drain_line),
    .cross_entry   (cross_drain_entry),
    .cross_ack     (cross_drain_ack),
    .drain_lookup_valid (drain_lookup_valid),
    .drain_lookup_set (drain_lookup_set),
    .drain_lookup_take (drain_lookup_take),
    .drain_valid   (drain_valid),
    .drain_set     (drain_set),
    .drain_way     (drain_way),
    .drain_line    (drain_line),
    .drain_cross   (drain_cross),
    .drain_entry   (drain_entry),
    .drain_grant   (drain_grant),
    .dirty_count   (dirty_count)
  );

  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd;
  logic         wdata_valid;
  logic         wdata_ready;
  logic [511:0] wdata;
  logic         rdata_valid;
  logic         rdata_ready;
  logic [511:0] rdata;
  logic [7:0]   rdata_tag;
  logic         rdata_poison;
  logic         port_cmd_valid;
  logic         port_wdata_valid;
  logic         port_rdata_ready;
  logic         pin_write_accept;
  logic         pin_beat_accept;

  // The memory controller takes a write when its command and beat cross the pins
  assign pin_write_accept = port_cmd_valid & mc_cmd_ready & (mc_cmd[MC_OPCODE_LSB +: 2] == MC_WRITE);
  assign pin_beat_accept = port_wdata_valid & mc_wdata_ready;

  ha_vb_data #(.ENTRIES(ENTRIES)) u_vb_data (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .dat_valid        (dat_valid),
    .dat_kind         (dat_kind),
    .dat_source       (dat_source),
    .dat_poison       (dat_poison),
    .dat_entry        (dat_entry),
    .dat_data         (dat_data),
    .dat_mask         (dat_mask),
    .dat_pop          (dat_pop),
    .dat_full         (dat_full),
    .dat_set          (dat_set),
    .dat_way          (dat_way),
    .dat_forward_ok   (dat_forward_ok),
    .send_valid       (send_valid),
    .send_entry       (send_entry),
    .send_set         (send_set),
    .send_way         (send_way),
    .slot_send        (slot_send),
    .send_grant       (send_grant),
    .slot_store       (slot_store),
    .slot_store_wb    (slot_store_wb),
    .slot_answer      (slot_answer),
    .slot_answer_shared (slot_answer_shared),
    .slot_source      (slot_source),
    .slot_entry       (slot_entry),
    .slot_write       (slot_write),
    .slot_dirty       (slot_dirty),
    .slot_drain       (slot_drain),
    .slot_set         (slot_set),
    .slot_way         (slot_way),
    .mem_read_valid   (mem_read_valid),
    .mem_read_entry   (mem_read_entry),
    .mem_read_line    (mem_read_line),
    .mem_read_grant   (mem_read_grant),
    .mem_tag_valid    (mem_tag_valid),
    .mem_tag_entry    (mem_tag_entry),
    .mem_taken        (mem_taken),
    .forward_commit   (forward_commit),
    .forward_entry    (forward_entry),
    .mem_dead         (mem_dead),
    .mem_forward_ok   (mem_forward_ok),
    .mem_set          (mem_set),
    .mem_way          (mem_way),
    .line_valid       (line_valid),
    .drain_done_valid (drain_done_valid),
    .drain_done_entry (drain_done_entry),
    .drain_valid      (drain_valid),
    .drain_set        (drain_set),
    .drain_way        (drain_way),
    .drain_line       (drain_line),
    .drain_cross      (drain_cross),
    .drain_entry      (drain_entry),
    .drain_grant      (drain_grant),
    .data_credits     (data_credits),
    .out_line         (out_line),
    .out_poison       (out_poison),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd              (cmd),
    .wdata_valid      (wdata_valid),
    .wdata_ready      (wdata_ready),
    .wdata            (wdata),
    .rdata_valid      (rdata_valid),
    .rdata_ready      (rdata_ready),
    .rdata            (rdata),
    .rdata_tag        (rdata_tag),
    .rdata_poison     (rdata_poison),
    .pin_write_accept (pin_write_accept),
    .pin_beat_accept  (pin_beat_accept),
    .inject_single    (inject_single),
    .inject_double    (inject_double),
    .inject_lane      (inject_lane),
    .inject_done      (inject_done),
    .ecc_event        (ecc_event),
    .ecc_set          (ecc_set),
    .ecc_ce_lanes     (ecc_ce_lanes),
    .ecc_ue_lanes     (ecc_ue_lanes)
  );

  // EGRESS
  ha_egress u_egress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .snoop_load         (snoop_load),
    .snoop_invalidate   (snoop_invalidate),
    .snoop_requester    (snoop_requester),
    .snoop_dest         (snoop_dest),
    .snoop_entry        (snoop_entry),
    .snoop_line         (snoop_line),
    .snoop_credits      (snoop_credits),
    .grant_load         (grant_load),
    .grant_dest         (grant_dest),
    .grant_entry        (grant_entry),
    .grant_txn          (grant_txn),
    .grant_credits      (grant_credits),
    .data_load          (data_load),
    .data_dest          (data_dest),
    .data_poison        (out_poison),
    .data_state         (data_state),
    .data_entry         (data_entry),
    .data_txn           (data_txn),
    .data_attr          (data_attr),
    .data_line          (out_line),
    .data_credits       (data_credits),
    .fab_req_out_valid  (fab_req_out_valid),
    .fab_req_out_flit   (fab_req_out_flit),
    .fab_req_out_credit (fab_req_out_credit),
    .fab_rsp_out_valid  (fab_rsp_out_valid),
    .fab_rsp_out_flit   (fab_rsp_out_flit),
    .fab_rsp_out_credit (fab_rsp_out_credit),
    .fab_dat_out_valid  (fab_dat_out_valid),
    .fab_dat_out_hdr    (fab_dat_out_hdr),
    .fab_dat_out_data   (fab_dat_out_data),
    .fab_dat_out_mask   (fab_dat_out_mask),
    .fab_dat_out_credit (fab_dat_out_credit)
  );

  // MEMORY PORT
  ha_mem_port u_mem_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd            (cmd),
    .wdata_valid    (wdata_valid),
    .wdata_ready    (wdata_ready),
    .wdata          (wdata),
    .rdata_valid    (rdata_valid),
    .rdata_ready    (rdata_ready),
    .rdata          (rdata),
    .rdata_tag      (rdata_tag),
    .rdata_poison   (rdata_poison),
    .mc_cmd_valid   (port_cmd_valid),
    .mc_cmd_ready   (mc_cmd_ready),
    .mc_cmd         (mc_cmd),
    .mc_wdata_valid (port_wdata_valid),
    .mc_wdata_ready (mc_wdata_ready),
    .mc_wdata       (mc_wdata),
    .mc_rdata_valid (mc_rdata_valid),
    .mc_rdata_ready (port_rdata_ready),
    .mc_rdata       (mc_rdata),
    .mc_rdata_tag   (mc_rdata_tag),
    .mc_rdata_poison (mc_rdata_poison)
  );

  // Valids and ready fall with the reset input, not at the next edge
  assign mc_cmd_valid = port_cmd_valid & core_rst_n;
  assign mc_wdata_valid = port_wdata_valid & core_rst_n;
  assign mc_rdata_ready = port_rdata_ready & core_rst_n;

endmodule
