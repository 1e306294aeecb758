// ============================================================================
// downham_nfc.v : NAND flash channel controller, top level
// ============================================================================

module downham_nfc #(
    parameter NUM_DIES = 16
) (
    input  wire                clk_core,
    input  wire                clk_phy_fast,
    input  wire                clk_phy_slow,
    input  wire                clk_reg,
    input  wire                clk_scan,

    input  wire                rst_core_n,
    input  wire                rst_chan_n,
    input  wire                rst_reg_n,

    input  wire                scan_mode,
    input  wire                scan_en,
    input  wire [7:0]          scan_in,
    output wire [7:0]          scan_out,

    input  wire                cmd_valid,
    output wire                cmd_ready,
    input  wire [127:0]        cmd_data,

    output wire                cpl_valid,
    input  wire                cpl_ready,
    output wire [95:0]         cpl_data,

    output wire                ldpc_wr_req_valid,
    input  wire                ldpc_wr_req_ready,
    output wire [13:0]         ldpc_wr_req_tag,
    input  wire                ldpc_wr_valid,
    output wire                ldpc_wr_ready,
    input  wire [63:0]         ldpc_wr_data,
    input  wire [13:0]         ldpc_wr_tag,

    output wire                ldpc_rd_valid,
    input  wire                ldpc_rd_ready,
    output wire [63:0]         ldpc_rd_data,
    output wire [13:0]         ldpc_rd_tag,
    output wire                ldpc_rd_last,
    output wire                ldpc_rd_crc_err,

    input  wire                ldpc_res_valid,
    output wire                ldpc_res_ready,
    input  wire                ldpc_res_fail,
    input  wire [13:0]         ldpc_res_tag,

    output wire                ldpc_flush_req,
    input  wire                ldpc_flush_ack,

    output wire [15:0]         phy_dq_out,
    output wire                phy_dq_oe,
    output wire                phy_cle,
    output wire                phy_ale,
    output wire                phy_we,
    output wire                phy_re,
    output wire [NUM_DIES-1:0] phy_ce_n,
    output wire                phy_wp_n,
    output wire                phy_rate,
    input  wire [15:0]         phy_dq_in,
    input  wire                phy_dq_in_valid,
    input  wire [NUM_DIES-1:0] phy_rb_n,

    input  wire                reg_req,
    input  wire                reg_we,
    input  wire [7:0]          reg_addr,
    input  wire [31:0]         reg_wdata,
    output wire                reg_ack,
    output wire [31:0]         reg_rdata
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire clk_core_tree;
    wire clk_reg_tree;
    wire clk_chan_tree;
    wire core_reset_n;
    wire chan_reset_n;
    wire reg_reset_n;
    wire fast_enable;
    wire slow_enable;
    wire rate_request;
    wire rate_load;
    wire rate_value;

    nfc_clocks u_clocks (
        .clk_core      (clk_core),
        .clk_phy_fast  (clk_phy_fast),
        .clk_phy_slow  (clk_phy_slow),
        .clk_reg       (clk_reg),
        .clk_scan      (clk_scan),
        .rst_core_n    (rst_core_n),
        .rst_chan_n    (rst_chan_n),
        .rst_reg_n     (rst_reg_n),
        .scan_mode     (scan_mode),
        .rate_load     (rate_load),
        .rate_value    (rate_value),
        .rate_request  (rate_request),
        .clk_core_tree (clk_core_tree),
        .clk_reg_tree  (clk_reg_tree),
        .clk_chan_tree (clk_chan_tree),
        .core_reset_n  (core_reset_n),
        .chan_reset_n  (chan_reset_n),
        .reg_reset_n   (reg_reset_n),
        .fast_enable   (fast_enable),
        .slow_enable   (slow_enable)
    );

    // Chains are stitched after placement
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // Register block and its core-side bridge
    // ------------------------------------------------------------------------
    wire        bridge_request;
    wire [2:0]  bridge_op;
    wire [9:0]  bridge_address;
    wire [63:0] bridge_wdata;
    wire        bridge_ack;
    wire [31:0] bridge_response;
    wire        settings_loaded;

    nfc_regs #(
        .NUM_DIES (NUM_DIES)
    ) u_regs (
        .clock                (clk_reg_tree),
        .reset_n              (reg_reset_n),
        .reg_req              (reg_req),
        .reg_we               (reg_we),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ack              (reg_ack),
        .reg_rdata            (reg_rdata),
        .core_request         (bridge_request),
        .core_op              (bridge_op),
        .core_address         (bridge_address),
        .core_wdata           (bridge_wdata),
        .core_ack             (bridge_ack),
        .core_response        (bridge_response),
        .core_settings_loaded (settings_loaded)
    );

    wire        settings_valid;
    wire [3:0]  settings_sectors_minus_one;
    wire        settings_write_protect;
    wire [15:0] settings_die_rate;
    wire [15:0] settings_t_wb;
    wire [23:0] settings_busy_timeout;
    wire [7:0]  settings_bus_wait;
    wire        release_valid;
    wire [3:0]  release_slot;
    wire        status_read_valid;
    wire [3:0]  status_read_slot;
    wire [5:0]  status_read_page;
    wire        status_read_done;
    wire [7:0]  status_read_byte;
    wire        stat_read_valid;
    wire [3:0]  stat_read_die;
    wire        stat_read_select;
    wire        stat_read_done;
    wire [31:0] stat_read_value;
    wire [15:0] slot_held;

    nfc_reg_bridge u_bridge (
        .clock                      (clk_core_tree),
        .reset_n                    (core_reset_n),
        .core_request               (bridge_request),
        .core_op                    (bridge_op),
        .core_address               (bridge_address),
        .core_wdata                 (bridge_wdata),
        .core_ack                   (bridge_ack),
        .core_response              (bridge_response),
        .settings_loaded            (settings_loaded),
        .settings_valid             (settings_valid),
        .settings_sectors_minus_one (settings_sectors_minus_one),
        .settings_write_protect     (settings_write_protect),
        .settings_die_rate          (settings_die_rate),
        .settings_t_wb              (settings_t_wb),
        .settings_busy_timeout      (settings_busy_timeout),
        .settings_bus_wait          (settings_bus_wait),
        .release_valid              (release_valid),
        .release_slot               (release_slot),
        .status_read_valid          (status_read_valid),
        .status_read_slot           (status_read_slot),
        .status_read_page           (status_read_page),
        .status_read_done           (status_read_done),
        .status_read_byte           (status_read_byte),
        .stat_read_valid            (stat_read_valid),
        .stat_read_die              (stat_read_die),
        .stat_read_select           (stat_read_select),
        .stat_read_done             (stat_read_done),
        .stat_read_value            (stat_read_value),
        .slot_held                  (slot_held)
    );

    // ------------------------------------------------------------------------
    // Command intake and scatter list
    // ------------------------------------------------------------------------
    wire        flush_done;
    wire        intake_open;
    wire        slot_release_valid;
    wire [3:0]  slot_release_slot;
    wire        sl_wr_valid;
    wire        sl_wr_ready;
    wire        sl_wr_pair;
    wire [7:0]  sl_wr_row;
    wire [1:0]  sl_wr_enable;
    wire [63:0] sl_wr_data_lo;
    wire [63:0] sl_wr_data_hi;
    wire        vec_valid;
    wire [3:0]  vec_slot;
    wire [1:0]  vec_opcode;
    wire [6:0]  vec_pages;
    wire [15:0] vec_tag;

    assign intake_open = flush_done & settings_loaded;

    nfc_intake u_intake (
        .clk                (clk_core_tree),
        .reset_n            (core_reset_n),
        .open               (intake_open),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_data           (cmd_data),
        .slot_release_valid (slot_release_valid),
        .slot_release_slot  (slot_release_slot),
        .sl_wr_valid        (sl_wr_valid),
        .sl_wr_ready        (sl_wr_ready),
        .sl_wr_pair         (sl_wr_pair),
        .sl_wr_row          (sl_wr_row),
        .sl_wr_enable       (sl_wr_enable),
        .sl_wr_data_lo      (sl_wr_data_lo),
        .sl_wr_data_hi      (sl_wr_data_hi),
        .vec_valid          (vec_valid),
        .vec_slot           (vec_slot),
        .vec_opcode         (vec_opcode),
        .vec_pages          (vec_pages),
        .vec_tag            (vec_tag)
    );

    wire        rd_valid;
    wire [3:0]  rd_slot;
    wire [5:0]  rd_page;
    wire        rd_data_valid;
    wire [63:0] rd_data;

    nfc_scatter u_scatter (
        .clk           (clk_core_tree),
        .reset_n       (core_reset_n),
        .sl_wr_valid   (sl_wr_valid),
        .sl_wr_ready   (sl_wr_ready),
        .sl_wr_pair    (sl_wr_pair),
        .sl_wr_row     (sl_wr_row),
        .sl_wr_enable  (sl_wr_enable),
        .sl_wr_data_lo (sl_wr_data_lo),
        .sl_wr_data_hi (sl_wr_data_hi),
        .rd_valid      (rd_valid),
        .rd_slot       (rd_slot),
        .rd_page       (rd_page),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data)
    );

    // ------------------------------------------------------------------------
    // Die scheduler
    // ------------------------------------------------------------------------
    wire        write_protect;
    wire        desc_push;
    wire [63:0] desc_data;
    wire        desc_full;
    wire        desc_write_busy;
    wire        result_pop;
    wire        result_empty;
    wire [15:0] result_data;
    wire        result_read_busy;
    wire        fill_valid;
    wire        fill_buffer;
    wire [13:0] fill_tag;
    wire        fill_busy;
    wire        fill_done_valid;
    wire        fill_done_buffer;
    wire        drain_valid;
    wire        drain_buffer;
    wire [13:0] drain_tag;
    wire [3:0]  drain_die;
    wire        drain_crc_err;
    wire        drain_first;
    wire        drain_last;
    wire        drain_done_valid;
    wire        drain_done_buffer;
    wire        status_a_valid;
    wire        status_a_ready;
    wire [3:0]  status_a_slot;
    wire [5:0]  status_a_page;
    wire [3:0]  status_a_die;
    wire [7:0]  status_a_byte;

    nfc_die_sched #(
        .NUM_DIES (NUM_DIES)
    ) u_sched (
        .clk                        (clk_core_tree),
        .reset_n                    (core_reset_n),
        .settings_valid             (settings_valid),
        .settings_sectors_minus_one (settings_sectors_minus_one),
        .settings_die_rate          (settings_die_rate),
        .settings_t_wb              (settings_t_wb),
        .settings_busy_timeout      (settings_busy_timeout),
        .settings_bus_wait          (settings_bus_wait),
        .settings_write_protect     (settings_write_protect),
        .settings_loaded            (settings_loaded),
        .write_protect              (write_protect),
        .vec_valid                  (vec_valid),
        .vec_slot                   (vec_slot),
        .vec_opcode                 (vec_opcode),
        .vec_pages                  (vec_pages),
        .rd_valid                   (rd_valid),
        .rd_slot                    (rd_slot),
        .rd_page                    (rd_page),
        .rd_data_valid              (rd_data_valid),
        .rd_data                    (rd_data[21:0]),
        .desc_push                  (desc_push),
        .desc_data                  (desc_data),
        .desc_full                  (desc_full),
        .desc_unit_reset_busy       (desc_write_busy),
        .result_pop                 (result_pop),
        .result_empty               (result_empty),
        .result_data                (result_data),
        .result_unit_reset_busy     (result_read_busy),
        .rate_request               (rate_request),
        .rate_load                  (rate_load),
        .rate_value                 (rate_value),
        .fast_enable                (fast_enable),
        .slow_enable                (slow_enable),
        .phy_rb_n                   (phy_rb_n),
        .fill_valid                 (fill_valid),
        .fill_buffer                (fill_buffer),
        .fill_tag                   (fill_tag),
        .fill_busy                  (fill_busy),
        .fill_done_valid            (fill_done_valid),
        .fill_done_buffer           (fill_done_buffer),
        .drain_valid                (drain_valid),
        .drain_buffer               (drain_buffer),
        .drain_tag                  (drain_tag),
        .drain_die                  (drain_die),
        .drain_crc_err              (drain_crc_err),
        .drain_first                (drain_first),
        .drain_last                 (drain_last),
        .drain_done_valid           (drain_done_valid),
        .drain_done_buffer          (drain_done_buffer),
        .status_a_valid             (status_a_valid),
        .status_a_ready             (status_a_ready),
        .status_a_slot              (status_a_slot),
        .status_a_page              (status_a_page),
        .status_a_die               (status_a_die),
        .status_a_byte              (status_a_byte)
    );

    // ------------------------------------------------------------------------
    // Codec streams and completion
    // ------------------------------------------------------------------------
    wire        status_b_valid;
    wire        status_b_ready;
    wire [3:0]  status_b_slot;
    wire [5:0]  status_b_page;
    wire [3:0]  status_b_die;
    wire [7:0]  status_b_byte;
    wire        prog0_write_enable;
    wire [6:0]  prog0_write_address;
    wire [63:0] prog0_write_data;
    wire        prog1_write_enable;
    wire [6:0]  prog1_write_address;
    wire [63:0] prog1_write_data;
    wire        read0_read_enable;
    wire [6:0]  read0_read_address;
    wire [63:0] read0_read_data;
    wire        read1_read_enable;
    wire [6:0]  read1_read_address;
    wire [63:0] read1_read_data;

    nfc_codec_port #(
        .NUM_DIES (NUM_DIES)
    ) u_codec (
        .clk                 (clk_core_tree),
        .reset_n             (core_reset_n),
        .ldpc_wr_req_valid   (ldpc_wr_req_valid),
        .ldpc_wr_req_ready   (ldpc_wr_req_ready),
        .ldpc_wr_req_tag     (ldpc_wr_req_tag),
        .ldpc_wr_valid       (ldpc_wr_valid),
        .ldpc_wr_ready       (ldpc_wr_ready),
        .ldpc_wr_data        (ldpc_wr_data),
        .ldpc_wr_tag         (ldpc_wr_tag),
        .ldpc_rd_valid       (ldpc_rd_valid),
        .ldpc_rd_ready       (ldpc_rd_ready),
        .ldpc_rd_data        (ldpc_rd_data),
        .ldpc_rd_tag         (ldpc_rd_tag),
        .ldpc_rd_last        (ldpc_rd_last),
        .ldpc_rd_crc_err     (ldpc_rd_crc_err),
        .ldpc_res_valid      (ldpc_res_valid),
        .ldpc_res_ready      (ldpc_res_ready),
        .ldpc_res_fail       (ldpc_res_fail),
        .ldpc_res_tag        (ldpc_res_tag),
        .ldpc_flush_req      (ldpc_flush_req),
        .ldpc_flush_ack      (ldpc_flush_ack),
        .flush_done          (flush_done),
        .fill_valid          (fill_valid),
        .fill_buffer         (fill_buffer),
        .fill_tag            (fill_tag),
        .fill_busy           (fill_busy),
        .fill_done_valid     (fill_done_valid),
        .fill_done_buffer    (fill_done_buffer),
        .drain_valid         (drain_valid),
        .drain_buffer        (drain_buffer),
        .drain_tag           (drain_tag),
        .drain_die           (drain_die),
        .drain_crc_err       (drain_crc_err),
        .drain_first         (drain_first),
        .drain_last          (drain_last),
        .drain_done_valid    (drain_done_valid),
        .drain_done_buffer   (drain_done_buffer),
        .status_b_valid      (status_b_valid),
        .status_b_ready      (status_b_ready),
        .status_b_slot       (status_b_slot),
        .status_b_page       (status_b_page),
        .status_b_die        (status_b_die),
        .status_b_byte       (status_b_byte),
        .prog0_write_enable  (prog0_write_enable),
        .prog0_write_address (prog0_write_address),
        .prog0_write_data    (prog0_write_data),
        .prog1_write_enable  (prog1_write_enable),
        .prog1_write_address (prog1_write_address),
        .prog1_write_data    (prog1_write_data),
        .read0_read_enable   (read0_read_enable),
        .read0_read_address  (read0_read_address),
        .read0_read_data     (read0_read_data),
        .read1_read_enable   (read1_read_enable),
        .read1_read_address  (read1_read_address),
        .read1_read_data     (read1_read_data)
    );

    nfc_completion #(
        .NUM_DIES (NUM_DIES)
    ) u_completion (
        .clk                (clk_core_tree),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .vec_valid          (vec_valid),
        .vec_slot           (vec_slot),
        .vec_opcode         (vec_opcode),
        .vec_pages          (vec_pages),
        .vec_tag            (vec_tag),
        .status_a_valid     (status_a_valid),
        .status_a_ready     (status_a_ready),
        .status_a_slot      (status_a_slot),
        .status_a_page      (status_a_page),
        .status_a_die       (status_a_die),
        .status_a_byte      (status_a_byte),
        .status_b_valid     (status_b_valid),
        .status_b_ready     (status_b_ready),
        .status_b_slot      (status_b_slot),
        .status_b_page      (status_b_page),
        .status_b_die       (status_b_die),
        .status_b_byte      (status_b_byte),
        .cpl_valid          (cpl_valid),
        .cpl_ready          (cpl_ready),
        .cpl_data           (cpl_data),
        .slot_release_valid (slot_release_valid),
        .slot_release_slot  (slot_release_slot),
        .release_valid      (release_valid),
        .release_slot       (release_slot),
        .slot_held          (slot_held),
        .status_read_valid  (status_read_valid),
        .status_read_slot   (status_read_slot),
        .status_read_page   (status_read_page),
        .status_read_done   (status_read_done),
        .status_read_byte   (status_read_byte),
        .stat_read_valid    (stat_read_valid),
        .stat_read_die      (stat_read_die),
        .stat_read_select   (stat_read_select),
        .stat_read_done     (stat_read_done),
        .stat_read_value    (stat_read_value)
    );

    // ------------------------------------------------------------------------
    // Crossings between core and channel
    // ------------------------------------------------------------------------
    wire        desc_pop;
    wire        desc_empty;
    wire [63:0] desc_read_data;
    wire        desc_read_busy;
    wire        result_push;
    wire        result_full;
    wire [15:0] result_write_data;
    wire        result_write_busy;

    nfc_cdc_fifo #(
        .WIDTH (64),
        .DEPTH (4)
    ) u_desc_fifo (
        .write_clock           (clk_core_tree),
        .write_reset_n         (core_reset_n),
        .write_push            (desc_push),
        .write_data            (desc_data),
        .write_full            (desc_full),
        .write_unit_reset_busy (desc_write_busy),
        .write_unit_reset_done (),
        .read_clock            (clk_chan_tree),
        .read_reset_n          (chan_reset_n),
        .read_pop              (desc_pop),
        .read_data             (desc_read_data),
        .read_empty            (desc_empty),
        .read_unit_reset_busy  (desc_read_busy),
        .read_unit_reset_done  ()
    );

    nfc_cdc_fifo #(
        .WIDTH (16),
        .DEPTH (4)
    ) u_result_fifo (
        .write_clock           (clk_chan_tree),
        .write_reset_n         (chan_reset_n),
        .write_push            (result_push),
        .write_data            (result_write_data),
        .write_full            (result_full),
        .write_unit_reset_busy (result_write_busy),
        .write_unit_reset_done (),
        .read_clock            (clk_core_tree),
        .read_reset_n          (core_reset_n),
        .read_pop              (result_pop),
        .read_data             (result_data),
        .read_empty            (result_empty),
        .read_unit_reset_busy  (result_read_busy),
        .read_unit_reset_done  ()
    );

    // ------------------------------------------------------------------------
    // Sector buffers
    // ------------------------------------------------------------------------
    wire [1:0]  prog_fifo_read_enable;
    wire [6:0]  prog_fifo_read_address;
    wire [63:0] prog_fifo0_read_data;
    wire [63:0] prog_fifo1_read_data;
    wire [1:0]  read_fifo_write_enable;
    wire [6:0]  read_fifo_write_address;
    wire [63:0] read_fifo_write_data;

    nfc_data_fifo u_prog_fifo0 (
        .write_clock   (clk_core_tree),
        .write_enable  (prog0_write_enable),
        .write_address (prog0_write_address),
        .write_data    (prog0_write_data),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clk_chan_tree),
        .read_enable   (prog_fifo_read_enable[0]),
        .read_address  (prog_fifo_read_address),
        .read_data     (prog_fifo0_read_data)
    );

    nfc_data_fifo u_prog_fifo1 (
        .write_clock   (clk_core_tree),
        .write_enable  (prog1_write_enable),
        .write_address (prog1_write_address),
        .write_data    (prog1_write_data),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clk_chan_tree),
        .read_enable   (prog_fifo_read_enable[1]),
        .read_address  (prog_fifo_read_address),
        .read_data     (prog_fifo1_read_data)
    );

    nfc_data_fifo u_read_fifo0 (
        .write_clock   (clk_chan_tree),
        .write_enable  (read_fifo_write_enable[0]),
        .write_address (read_fifo_write_address),
        .write_data    (read_fifo_write_data),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clk_core_tree),
        .read_enable   (read0_read_enable),
        .read_address  (read0_read_address),
        .read_data     (read0_read_data)
    );

    nfc_data_fifo u_read_fifo1 (
        .write_clock   (clk_chan_tree),
        .write_enable  (read_fifo_write_enable[1]),
        .write_address (read_fifo_write_address),
        .write_data    (read_fifo_write_data),
        .write_mask    ({64{1'b1}}),
        .read_clock    (clk_core_tree),
        .read_enable   (read1_read_enable),
        .read_address  (read1_read_address),
        .read_data     (read1_read_data)
    );

    // ------------------------------------------------------------------------
    // Channel sequencer
    // ------------------------------------------------------------------------
    wire chan_write_protect;

    nfc_sync u_write_protect_sync (
        .clock    (clk_chan_tree),
        .data_in  (write_protect),
        .data_out (chan_write_protect)
    );

    nfc_chan_seq #(
        .NUM_DIES (NUM_DIES)
    ) u_chan_seq (
        .clk                     (clk_chan_tree),
        .reset_n                 (chan_reset_n),
        .desc_pop                (desc_pop),
        .desc_empty              (desc_empty),
        .desc_data               (desc_read_data),
        .desc_unit_reset_busy    (desc_read_busy),
        .result_push             (result_push),
        .result_full             (result_full),
        .result_data             (result_write_data),
        .result_unit_reset_busy  (result_write_busy),
        .prog_fifo_read_enable   (prog_fifo_read_enable),
        .prog_fifo_read_address  (prog_fifo_read_address),
        .prog_fifo0_read_data    (prog_fifo0_read_data),
        .prog_fifo1_read_data    (prog_fifo1_read_data),
        .read_fifo_write_enable  (read_fifo_write_enable),
        .read_fifo_write_address (read_fifo_write_address),
        .read_fifo_write_data    (read_fifo_write_data),
        .write_protect           (chan_write_protect),
        .slow_enable             (slow_enable),
        .phy_dq_out              (phy_dq_out),
        .phy_dq_oe               (phy_dq_oe),
        .phy_cle                 (phy_cle),
        .phy_ale                 (phy_ale),
        .phy_we                  (phy_we),
        .phy_re                  (phy_re),
        .phy_ce_n                (phy_ce_n),
        .phy_wp_n                (phy_wp_n),
        .phy_rate                (phy_rate),
        .phy_dq_in               (phy_dq_in),
        .phy_dq_in_valid         (phy_dq_in_valid)
    );

endmodule
