module safflower_its #(
  parameter TRACKER_DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,

  // message input, west
  input  wire         msg_valid,
  output wire         msg_ready,
  input  wire [15:0]  msg_device_id,
  input  wire [15:0]  msg_event_id,

  // AXI4 read master, north
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [5:0]   m_axi_arid,
  output wire [47:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire [3:0]   m_axi_arcache,
  output wire [2:0]   m_axi_arprot,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [5:0]   m_axi_rid,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,

  // delivery, east
  output wire         dlv_valid,
  input  wire         dlv_ready,
  output wire [4:0]   dlv_core,
  output wire [10:0]  dlv_intid,
  input  wire [31:0]  dlv_credit,

  // register port, south
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [7:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,

  // scan, stitched after placement
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  localparam DEPTH = TRACKER_DEPTH;

  wire rst;
  wire cfg_rst;

  // register block
  wire        ctrl_enable;
  wire [39:0] dt_base;
  wire        cmd_valid;
  wire [1:0]  cmd_kind;
  wire [15:0] cmd_device;
  wire [15:0] cmd_event;
  wire        cmd_done;
  wire        coll_write;
  wire [5:0]  coll_index;
  wire        coll_wdata_valid;
  wire [4:0]  coll_wdata_core;
  wire        coll_rdata_valid;
  wire [4:0]  coll_rdata_core;
  wire        init_busy;
  wire        error_inc_lookup;
  wire        error_inc_walk;
  wire        error_inc_parity;
  wire [5:0]  credit_errors;
  wire        dt_miss_inc;
  wire        tc_miss_inc;

  // message queue
  wire        accept_enable;
  wire        head_valid;
  wire [15:0] head_device;
  wire [15:0] head_event;
  wire        head_pop;

  // tracker
  wire        alloc_ready;
  wire [5:0]  alloc_tag;
  wire        alloc;
  wire [15:0] alloc_device;
  wire [15:0] alloc_event;
  wire        resolve_valid;
  wire [5:0]  resolve_tag;
  wire [1:0]  resolve_kind;
  wire [47:3] resolve_ite_address;
  wire        drop7_valid;
  wire [5:0]  drop7_tag;
  wire        replay_valid;
  wire [5:0]  replay_tag;
  wire [10:0] replay_intid;
  wire [5:0]  replay_collection;
  wire        replay_accept;
  wire        snapshot;
  wire [1:0]  snapshot_kind;
  wire [15:0] snapshot_device;
  wire [15:0] snapshot_event;
  wire        wait_empty;

  // miss buffer
  wire        park_valid;
  wire [15:0] park_device;
  wire [5:0]  park_tag;
  wire [1:0]  park_kind;
  wire        miss_read;
  wire        miss_available;
  wire [15:0] miss_device;
  wire [5:0]  miss_tag;
  wire [1:0]  miss_kind;

  // walks
  wire [DEPTH*16-1:0] entry_device;
  wire [DEPTH*16-1:0] entry_event;
  wire [DEPTH*45-1:0] entry_address;
  wire [DEPTH*11-1:0] entry_intid;
  wire [DEPTH*6-1:0]  entry_collection;
  wire [DEPTH-1:0]    entry_stale;
  wire [DEPTH-1:0]    walk_dt_write;
  wire [4:0]          walk_dt_size;
  wire [39:0]         walk_dt_base;
  wire [DEPTH-1:0]    walk_ite_write;
  wire [10:0]         walk_ite_intid;
  wire [5:0]          walk_ite_collection;
  wire [DEPTH-1:0]    walk_address_write;
  wire [47:3]         walk_address;
  wire                walk_result_valid;
  wire [5:0]          walk_result_tag;
  wire                walk_result_ok;
  wire                fill_result_valid;
  wire [5:0]          fill_result_tag;

  // fills and the command read
  wire        dt_fill_valid;
  wire [15:0] dt_fill_device;
  wire [4:0]  dt_fill_size;
  wire [39:0] dt_fill_base;
  wire        dt_fill_ready;
  wire        tc_fill_valid;
  wire [47:3] tc_fill_address;
  wire [10:0] tc_fill_intid;
  wire [5:0]  tc_fill_collection;
  wire [7:0]  tc_fill_device_low;
  wire        tc_fill_ready;
  wire        cmd_read;
  wire [15:0] cmd_read_device;
  wire        cmd_read_done;
  wire        cmd_read_ok;
  wire        cmd_read_error;
  wire [4:0]  cmd_read_size;
  wire [39:0] cmd_read_base;

  // caches
  wire        dtc_lookup_read;
  wire [15:0] dtc_lookup_device;
  wire        dtc_lookup_hit;
  wire [4:0]  dtc_lookup_size;
  wire [39:0] dtc_lookup_base;
  wire        dtc_result_load;
  wire        dtc_purge_start;
  wire        dtc_clear;
  wire [5:0]  dtc_clear_index;
  wire        dtc_write_pending;
  wire        dtc_update_busy;
  wire        tc_lookup_read;
  wire        tc_purge_read;
  wire        tc_purge_write;
  wire [47:3] tc_address;
  wire [47:3] tc_compare_address;
  wire        tc_lookup_hit;
  wire [10:0] tc_lookup_intid;
  wire [5:0]  tc_lookup_collection;
  wire        tc_lookup_bad;
  wire        tc_sweep_start;
  wire        tc_sweep_busy;
  wire        tc_clear;
  wire [7:0]  tc_clear_index;
  wire        tc_write_pending;
  wire [5:0]  collection_index;
  wire        collection_valid;
  wire [4:0]  collection_core;

  // pending banks and delivery
  wire        set_valid;
  wire [4:0]  set_core;
  wire [10:0] set_intid;
  wire [5:0]  set_tag;
  wire [3:0]  bank_room;
  wire [7:0]  land_valid;
  wire [47:0] land_tag;
  wire        init_active;
  wire [6:0]  init_index;
  wire [1023:0] summary;
  wire [3:0]  pick_valid;
  wire [11:0] pick_core;
  wire [19:0] pick_word;
  wire [3:0]  pick_taken;
  wire [7:0]  done_valid;
  wire [7:0]  done_empty;
  wire [15:0] done_core;
  wire [87:0] done_intid;

  assign scan_out = 16'h0000;

  its_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst       (rst),
    .cfg_rst   (cfg_rst)
  );

  its_csr #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_csr (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .dt_base          (dt_base),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_device       (cmd_device),
    .cmd_event        (cmd_event),
    .cmd_done         (cmd_done),
    .coll_write       (coll_write),
    .coll_index       (coll_index),
    .coll_wdata_valid (coll_wdata_valid),
    .coll_wdata_core  (coll_wdata_core),
    .coll_rdata_valid (coll_rdata_valid),
    .coll_rdata_core  (coll_rdata_core),
    .init_busy        (init_busy),
    .error_inc_lookup (error_inc_lookup),
    .error_inc_walk   (error_inc_walk),
    .error_inc_parity (error_inc_parity),
    .credit_errors    (credit_errors),
    .dt_miss_inc      (dt_miss_inc),
    .tc_miss_inc      (tc_miss_inc)
  );

  its_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .accept_enable (accept_enable),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_device_id (msg_device_id),
    .msg_event_id  (msg_event_id),
    .head_valid    (head_valid),
    .head_device   (head_device),
    .head_event    (head_event),
    .head_pop      (head_pop)
  );

  its_lookup u_lookup (
    .clk                  (clk),
    .rst                  (rst),
    .head_valid           (head_valid),
    .head_device          (head_device),
    .head_event           (head_event),
    .head_pop             (head_pop),
    .accept_enable        (accept_enable),
    .ctrl_enable          (ctrl_enable),
    .init_busy            (init_busy),
    .cmd_valid            (cmd_valid),
    .cmd_kind             (cmd_kind),
    .cmd_device           (cmd_device),
    .cmd_event            (cmd_event),
    .cmd_done             (cmd_done),
    .error_inc_lookup     (error_inc_lookup),
    .dt_miss_inc          (dt_miss_inc),
    .tc_miss_inc          (tc_miss_inc),
    .error_inc_parity     (error_inc_parity),
    .init_active          (init_active),
    .init_index           (init_index),
    .alloc_ready          (alloc_ready),
    .alloc_tag            (alloc_tag),
    .alloc                (alloc),
    .alloc_device         (alloc_device),
    .alloc_event          (alloc_event),
    .resolve_valid        (resolve_valid),
    .resolve_tag          (resolve_tag),
    .resolve_kind         (resolve_kind),
    .resolve_ite_address  (resolve_ite_address),
    .drop7_valid          (drop7_valid),
    .drop7_tag            (drop7_tag),
    .replay_valid         (replay_valid),
    .replay_tag           (replay_tag),
    .replay_intid         (replay_intid),
    .replay_collection    (replay_collection),
    .replay_accept        (replay_accept),
    .snapshot             (snapshot),
    .snapshot_kind        (snapshot_kind),
    .snapshot_device      (snapshot_device),
    .snapshot_event       (snapshot_event),
    .wait_empty           (wait_empty),
    .dt_fill_valid        (dt_fill_valid),
    .dt_fill_ready        (dt_fill_ready),
    .tc_fill_valid        (tc_fill_valid),
    .tc_fill_ready        (tc_fill_ready),
    .cmd_read             (cmd_read),
    .cmd_read_device      (cmd_read_device),
    .cmd_read_done        (cmd_read_done),
    .cmd_read_ok          (cmd_read_ok),
    .cmd_read_error       (cmd_read_error),
    .bank_room            (bank_room),
    .set_valid            (set_valid),
    .set_core             (set_core),
    .set_intid            (set_intid),
    .set_tag              (set_tag),
    .dtc_lookup_read      (dtc_lookup_read),
    .dtc_lookup_device    (dtc_lookup_device),
    .dtc_lookup_hit       (dtc_lookup_hit),
    .dtc_lookup_size      (dtc_lookup_size),
    .dtc_lookup_base      (dtc_lookup_base),
    .dtc_result_load      (dtc_result_load),
    .dtc_purge_start      (dtc_purge_start),
    .dtc_clear            (dtc_clear),
    .dtc_clear_index      (dtc_clear_index),
    .dtc_write_pending    (dtc_write_pending),
    .dtc_update_busy      (dtc_update_busy),
    .tc_lookup_read       (tc_lookup_read),
    .tc_purge_read        (tc_purge_read),
    .tc_purge_write       (tc_purge_write),
    .tc_address           (tc_address),
    .tc_compare_address   (tc_compare_address),
    .tc_lookup_hit        (tc_lookup_hit),
    .tc_lookup_intid      (tc_lookup_intid),
    .tc_lookup_collection (tc_lookup_collection),
    .tc_lookup_bad        (tc_lookup_bad),
    .tc_sweep_start       (tc_sweep_start),
    .tc_sweep_busy        (tc_sweep_busy),
    .tc_clear             (tc_clear),
    .tc_clear_index       (tc_clear_index),
    .tc_write_pending     (tc_write_pending),
    .collection_index     (collection_index),
    .collection_valid     (collection_valid),
    .collection_core      (collection_core)
  );

  its_dtc u_dtc (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lookup_read   (dtc_lookup_read),
    .lookup_device (dtc_lookup_device),
    .lookup_hit    (dtc_lookup_hit),
    .lookup_size   (dtc_lookup_size),
    .lookup_base   (dtc_lookup_base),
    .result_load   (dtc_result_load),
    .result_size   (cmd_read_size),
    .result_base   (cmd_read_base),
    .fill_start    (dt_fill_ready),
    .fill_device   (dt_fill_device),
    .fill_size     (dt_fill_size),
    .fill_base     (dt_fill_base),
    .purge_start   (dtc_purge_start),
    .purge_device  (cmd_device),
    .clear         (dtc_clear),
    .clear_index   (dtc_clear_index),
    .write_pending (dtc_write_pending),
    .update_busy   (dtc_update_busy)
  );

  its_tc u_tc (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lookup_read       (tc_lookup_read),
    .purge_read        (tc_purge_read),
    .purge_write       (tc_purge_write),
    .address           (tc_address),
    .compare_address   (tc_compare_address),
    .lookup_hit        (tc_lookup_hit),
    .lookup_intid      (tc_lookup_intid),
    .lookup_collection (tc_lookup_collection),
    .lookup_bad        (tc_lookup_bad),
    .fill_start        (tc_fill_ready),
    .fill_address      (tc_fill_address),
    .fill_intid        (tc_fill_intid),
    .fill_collection   (tc_fill_collection),
    .fill_device_low   (tc_fill_device_low),
    .sweep_start       (tc_sweep_start),
    .sweep_device_low  (cmd_device[7:0]),
    .sweep_busy        (tc_sweep_busy),
    .clear             (tc_clear),
    .clear_index       (tc_clear_index),
    .write_pending     (tc_write_pending)
  );

  its_collection u_collection (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .register_write       (coll_write),
    .register_index       (coll_index),
    .register_write_valid (coll_wdata_valid),
    .register_write_core  (coll_wdata_core),
    .register_read_valid  (coll_rdata_valid),
    .register_read_core   (coll_rdata_core),
    .lookup_index         (collection_index),
    .lookup_valid         (collection_valid),
    .lookup_core          (collection_core)
  );

  its_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .alloc_ready         (alloc_ready),
    .alloc_tag           (alloc_tag),
    .alloc               (alloc),
    .alloc_device        (alloc_device),
    .alloc_event         (alloc_event),
    .resolve_valid       (resolve_valid),
    .resolve_tag         (resolve_tag),
    .resolve_kind        (resolve_kind),
    .resolve_ite_address (resolve_ite_address),
    .drop7_valid         (drop7_valid),
    .drop7_tag           (drop7_tag),
    .replay_valid        (replay_valid),
    .replay_tag          (replay_tag),
    .replay_intid        (replay_intid),
    .replay_collection   (replay_collection),
    .replay_accept       (replay_accept),
    .land_valid          (land_valid),
    .land_tag            (land_tag),
    .snapshot            (snapshot),
    .snapshot_kind       (snapshot_kind),
    .snapshot_device     (snapshot_device),
    .snapshot_event      (snapshot_event),
    .wait_empty          (wait_empty),
    .park_valid          (park_valid),
    .park_device         (park_device),
    .park_tag            (park_tag),
    .park_kind           (park_kind),
    .miss_read           (miss_read),
    .entry_device        (entry_device),
    .entry_event         (entry_event),
    .entry_address       (entry_address),
    .entry_intid         (entry_intid),
    .entry_collection    (entry_collection),
    .entry_stale         (entry_stale),
    .walk_dt_write       (walk_dt_write),
    .walk_dt_size        (walk_dt_size),
    .walk_dt_base        (walk_dt_base),
    .walk_ite_write      (walk_ite_write),
    .walk_ite_intid      (walk_ite_intid),
    .walk_ite_collection (walk_ite_collection),
    .walk_address_write  (walk_address_write),
    .walk_address        (walk_address),
    .walk_result_valid   (walk_result_valid),
    .walk_result_tag     (walk_result_tag),
    .walk_result_ok      (walk_result_ok),
    .fill_result_valid   (fill_result_valid),
    .fill_result_tag     (fill_result_tag)
  );

  its_miss_buffer u_miss_buffer (
    .clk            (clk),
    .rst            (rst),
    .park_valid     (park_valid),
    .park_device    (park_device),
    .park_tag       (park_tag),
    .park_kind      (park_kind),
    .miss_read      (miss_read),
    .miss_available (miss_available),
    .miss_device    (miss_device),
    .miss_tag       (miss_tag),
    .miss_kind      (miss_kind)
  );

  its_walker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_walker (
    .clk                 (clk),
    .rst                 (rst),
    .init_busy           (init_busy),
    .dt_base             (dt_base),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arcache       (m_axi_arcache),
    .m_axi_arprot        (m_axi_arprot),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .miss_read           (miss_read),
    .miss_available      (miss_available),
    .miss_device         (miss_device),
    .miss_tag            (miss_tag),
    .miss_kind           (miss_kind),
    .entry_device        (entry_device),
    .entry_event         (entry_event),
    .entry_address       (entry_address),
    .entry_intid         (entry_intid),
    .entry_collection    (entry_collection),
    .entry_stale         (entry_stale),
    .walk_dt_write       (walk_dt_write),
    .walk_dt_size        (walk_dt_size),
    .walk_dt_base        (walk_dt_base),
    .walk_ite_write      (walk_ite_write),
    .walk_ite_intid      (walk_ite_intid),
    .walk_ite_collection (walk_ite_collection),
    .walk_address_write  (walk_address_write),
    .walk_address        (walk_address),
    .walk_result_valid   (walk_result_valid),
    .walk_result_tag     (walk_result_tag),
    .walk_result_ok      (walk_result_ok),
    .fill_result_valid   (fill_result_valid),
    .fill_result_tag     (fill_result_tag),
    .error_inc_walk      (error_inc_walk),
    .dt_fill_valid       (dt_fill_valid),
    .dt_fill_device      (dt_fill_device),
    .dt_fill_size        (dt_fill_size),
    .dt_fill_base        (dt_fill_base),
    .dt_fill_ready       (dt_fill_ready),
    .tc_fill_valid       (tc_fill_valid),
    .tc_fill_address     (tc_fill_address),
    .tc_fill_intid       (tc_fill_intid),
    .tc_fill_collection  (tc_fill_collection),
    .tc_fill_device_low  (tc_fill_device_low),
    .tc_fill_ready       (tc_fill_ready),
    .cmd_read            (cmd_read),
    .cmd_read_device     (cmd_read_device),
    .cmd_read_done       (cmd_read_done),
    .cmd_read_ok         (cmd_read_ok),
    .cmd_read_error      (cmd_read_error),
    .cmd_read_size       (cmd_read_size),
    .cmd_read_base       (cmd_read_base)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
      its_pending_bank #(
        .BANK (bank)
      ) u_bank (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .set_valid   (set_valid),
        .set_core    (set_core),
        .set_intid   (set_intid),
        .set_tag     (set_tag),
        .bank_room   (bank_room[bank]),
        .land_valid  (land_valid[2 * bank +: 2]),
        .land_tag    (land_tag[12 * bank +: 12]),
        .init_active (init_active),
        .init_index  (init_index),
        .summary     (summary[256 * bank +: 256]),
        .pick_valid  (pick_valid[bank]),
        .pick_core   (pick_core[3 * bank +: 3]),
        .pick_word   (pick_word[5 * bank +: 5]),
        .pick_taken  (pick_taken[bank]),
        .done_valid  (done_valid[2 * bank +: 2]),
        .done_empty  (done_empty[2 * bank +: 2]),
        .done_core   (done_core[4 * bank +: 4]),
        .done_intid  (done_intid[22 * bank +: 22])
      );
    end
  endgenerate

  its_scanner u_scanner (
    .clk           (clk),
    .rst           (rst),
    .summary       (summary),
    .pick_valid    (pick_valid),
    .pick_core     (pick_core),
    .pick_word     (pick_word),
    .pick_taken    (pick_taken),
    .done_valid    (done_valid),
    .done_empty    (done_empty),
    .done_core     (done_core),
    .done_intid    (done_intid),
    .dlv_valid     (dlv_valid),
    .dlv_ready     (dlv_ready),
    .dlv_core      (dlv_core),
    .dlv_intid     (dlv_intid),
    .dlv_credit    (dlv_credit),
    .credit_errors (credit_errors)
  );

endmodule
