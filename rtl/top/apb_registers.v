// DRAM timing registers on APB, copied to clk_mc as one set by a toggle handshake.
module apb_registers (
  input  wire        pclk,
  input  wire        preset_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,

  input  wire        clk_mc,
  input  wire        mc_reset,         // synchronous clk_mc reset of the top
  output reg         cfg_valid,
  output wire [5:0]  cfg_t_rcd,
  output wire [5:0]  cfg_t_rp,
  output wire [6:0]  cfg_t_ras,
  output wire [3:0]  cfg_t_rrd,
  output wire [6:0]  cfg_t_faw,
  output wire [6:0]  cfg_t_wr,
  output wire [4:0]  cfg_t_rtp,
  output wire [5:0]  cfg_t_wtr,
  output wire [5:0]  cfg_t_rtw,
  output wire [8:0]  cfg_t_rfcpb,
  output wire [11:0] cfg_t_refipb,
  output wire [4:0]  cfg_tphy_wrlat,
  output wire [4:0]  cfg_trddata_en,
  output wire [4:0]  cfg_wr_high,
  output wire [4:0]  cfg_wr_low,
  output wire [7:0]  cfg_age_cap
);

  // PCLK RESET

  wire preset_sync_n;

  sync_reset u_preset_sync (
    .clk      (pclk),
    .rst_in_n (preset_n),
    .rst_out_n(preset_sync_n)
  );

  wire preset = !preset_sync_n;

  // The synchronizer output falls at the assertion itself, at any point of a cycle. The snapshot
  // has no reset, so its load enable takes the reset from a register, and all of its bits see the
  // assertion at the same edge. The registers with a reset keep the synchronizer output, so that
  // the first access after the release still takes one wait state; a load that the assertion
  // splits in them is reset at the next edge, before a send can read them.
  reg preset_held;

  always @(posedge pclk) begin
    preset_held <= preset;
  end

  // REGISTER FILE

  reg [5:0]  t_rcd;
  reg [5:0]  t_rp;
  reg [6:0]  t_ras;
  reg [3:0]  t_rrd;
  reg [6:0]  t_faw;
  reg [6:0]  t_wr;
  reg [4:0]  t_rtp;
  reg [5:0]  t_wtr;
  reg [5:0]  t_rtw;
  reg [8:0]  t_rfcpb;
  reg [11:0] t_refipb;
  reg [4:0]  tphy_wrlat;
  reg [4:0]  trddata_en;
  reg [4:0]  wr_high;
  reg [4:0]  wr_low;
  reg [7:0]  age_cap;

  wire [102:0] live = {age_cap, wr_low, wr_high, trddata_en, tphy_wrlat, t_refipb, t_rfcpb,
                       t_rtw, t_wtr, t_rtp, t_wr, t_faw, t_rrd, t_ras, t_rp, t_rcd};

  wire       access   = psel && penable;
  wire [4:0] index    = paddr[6:2];
  wire       mapped   = paddr[11:7] == 5'd0 && paddr[1:0] == 2'd0 && index <= 5'd16;
  reg        pready_q;
  reg        pslverr_q;
  reg [31:0] prdata_q;
  reg        stale;
  wire       copy_valid_seen;          // the clk_mc copy is valid, in pclk

  // Transfers complete in the second access cycle
  wire complete  = access && pready_q;
  wire write_now = complete && pwrite && mapped && index != 5'd16;

  reg [31:0] read_value;

  always @(*) begin
    case (index)
      5'd0:    read_value = {26'd0, t_rcd};
      5'd1:    read_value = {26'd0, t_rp};
      5'd2:    read_value = {25'd0, t_ras};
      5'd3:    read_value = {28'd0, t_rrd};
      5'd4:    read_value = {25'd0, t_faw};
      5'd5:    read_value = {25'd0, t_wr};
      5'd6:    read_value = {27'd0, t_rtp};
      5'd7:    read_value = {26'd0, t_wtr};
      5'd8:    read_value = {26'd0, t_rtw};
      5'd9:    read_value = {23'd0, t_rfcpb};
      5'd10:   read_value = {20'd0, t_refipb};
      5'd11:   read_value = {27'd0, tphy_wrlat};
      5'd12:   read_value = {27'd0, trddata_en};
      5'd13:   read_value = {27'd0, wr_high};
      5'd14:   read_value = {27'd0, wr_low};
      5'd15:   read_value = {24'd0, age_cap};
      5'd16:   read_value = {31'd0, !stale && copy_valid_seen};
      default: read_value = 32'd0;
    endcase
  end

  // The transfer registers take no reset, because the synchronizer releases it one cycle after
  // the first access phase can begin and that access would get a second wait state. A cycle
  // without an access clears them, and the output gate holds pready low during the reset.
  always @(posedge pclk) begin
    pready_q  <= access && !pready_q;
    pslverr_q <= access && !pready_q && !mapped;
    prdata_q  <= (access && !pready_q && mapped && !pwrite) ? read_value : 32'd0;
  end

  assign pready  = pready_q && preset_sync_n;
  assign pslverr = pslverr_q && pready;
  assign prdata  = prdata_q;

  always @(posedge pclk) begin
    if (preset) begin
      t_rcd      <= 6'd17;
      t_rp       <= 6'd17;
      t_ras      <= 7'd38;
      t_rrd      <= 4'd5;
      t_faw      <= 7'd18;
      t_wr       <= 7'd31;
      t_rtp      <= 5'd7;
      t_wtr      <= 6'd11;
      t_rtw      <= 6'd10;
      t_rfcpb    <= 9'd126;
      t_refipb   <= 12'd439;
      tphy_wrlat <= 5'd10;
      trddata_en <= 5'd8;
      wr_high    <= 5'd16;
      wr_low     <= 5'd8;
      age_cap    <= 8'd16;
    end else if (write_now) begin
      case (index)
        5'd0:    t_rcd      <= pwdata[5:0];
        5'd1:    t_rp       <= pwdata[5:0];
        5'd2:    t_ras      <= pwdata[6:0];
        5'd3:    t_rrd      <= pwdata[3:0];
        5'd4:    t_faw      <= pwdata[6:0];
        5'd5:    t_wr       <= pwdata[6:0];
        5'd6:    t_rtp      <= pwdata[4:0];
        5'd7:    t_wtr      <= pwdata[5:0];
        5'd8:    t_rtw      <= pwdata[5:0];
        5'd9:    t_rfcpb    <= pwdata[8:0];
        5'd10:   t_refipb   <= pwdata[11:0];
        5'd11:   tphy_wrlat <= pwdata[4:0];
        5'd12:   trddata_en <= pwdata[4:0];
        5'd13:   wr_high    <= pwdata[4:0];
        5'd14:   wr_low     <= pwdata[4:0];
        default: age_cap    <= pwdata[7:0];
      endcase
    end
  end

  // HANDSHAKE, PCLK SIDE

  reg          request_toggle;
  reg          dirty;
  reg          sent;
  reg [102:0]  snapshot;
  wire         acknowledge;
  reg          request_seen;

  sync_bit u_acknowledge_sync (
    .clk     (pclk),
    .data_in (request_seen),
    .data_out(acknowledge)
  );

  sync_bit u_copy_valid_sync (
    .clk     (pclk),
    .data_in (cfg_valid),
    .data_out(copy_valid_seen)
  );

  wire busy = acknowledge != request_toggle;

  // An invalid clk_mc copy asks for the set again, so it reloads after a clk_mc reset
  wire send = (dirty || !copy_valid_seen) && !busy && !preset_held;

  // A pclk reset alone leaves the clk_mc copy alone, so it sends nothing by itself
  always @(posedge pclk) begin
    if (preset) begin
      request_toggle <= 1'b0;
      dirty          <= 1'b0;
      sent           <= 1'b0;
      stale          <= 1'b1;
    end else begin
      sent <= send || (sent && busy);
      if (send) begin
        request_toggle <= !request_toggle;
      end
      if (write_now) begin
        dirty <= 1'b1;
      end else if (send) begin
        dirty <= 1'b0;
      end
      if (write_now) begin
        stale <= 1'b1;
      end else if (sent && !busy && !dirty) begin
        stale <= 1'b0;
      end
    end
  end

  always @(posedge pclk) begin
    if (send) begin
      snapshot <= live;
    end
  end

  // HANDSHAKE, CLK_MC SIDE

  wire         request_sync;
  reg [102:0]  copy;

  sync_bit u_request_sync (
    .clk     (clk_mc),
    .data_in (request_toggle),
    .data_out(request_sync)
  );

  // The snapshot is held from the toggle until the acknowledge returns, so it is stable here
  wire take = request_sync != request_seen;

  // Every acknowledge, in reset too, follows a load of the copy, so the pclk side never counts a
  // set as copied that was not. The copy is marked valid only by a take after the reset.
  always @(posedge clk_mc) begin
    if (mc_reset || take) begin
      request_seen <= request_sync;
    end
    if (mc_reset) begin
      cfg_valid <= 1'b0;
    end else if (take) begin
      cfg_valid <= 1'b1;
    end
  end

  always @(posedge clk_mc) begin
    if (take) begin
      copy <= snapshot;
    end
  end

  assign {cfg_age_cap, cfg_wr_low, cfg_wr_high, cfg_trddata_en, cfg_tphy_wrlat, cfg_t_refipb,
          cfg_t_rfcpb, cfg_t_rtw, cfg_t_wtr, cfg_t_rtp, cfg_t_wr, cfg_t_faw, cfg_t_rrd, cfg_t_ras,
          cfg_t_rp, cfg_t_rcd} = copy;

endmodule
