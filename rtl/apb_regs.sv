// APB registers and settings crossing
module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_enable,
  output logic [12:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic        clear_flag_err,
  output logic        clear_qp_range,
  input  logic        status_busy,
  input  logic        status_flag_err,
  input  logic        status_qp_range
);

  localparam logic [2:0] INDEX_CTRL       = 3'd0;
  localparam logic [2:0] INDEX_WIDTH      = 3'd1;
  localparam logic [2:0] INDEX_HEIGHT     = 3'd2;
  localparam logic [2:0] INDEX_STATUS     = 3'd3;
  localparam logic [2:0] INDEX_STATUS_CLR = 3'd4;
  localparam logic [2:0] INDEX_CLAMP_FLAG = 3'd5;
  localparam logic [2:0] INDEX_ID         = 3'd6;
  localparam logic [31:0] ID_VALUE        = 32'h5644_0001;

  localparam logic [12:0] WIDTH_MIN  = 13'd8;
  localparam logic [12:0] HEIGHT_MIN = 13'd2;
  localparam logic [12:0] SIZE_MAX   = 13'd4096;

  logic        reg_enable;
  logic [12:0] reg_width;
  logic [12:0] reg_height;
  logic        pending_clear_flag;
  logic        pending_clear_qp;

  logic        shadow_enable;
  logic [12:0] shadow_width;
  logic [12:0] shadow_height;
  logic        shadow_clear_flag;
  logic        shadow_clear_qp;

  logic        req;
  logic        push_pending;
  logic        ack_sync;
  logic        loaded_sync;
  logic [2:0]  status_sync;

  // Decode the address
  logic [2:0] index;
  logic       addr_hit;
  logic       read_only;
  logic       setup_phase;
  logic       access_phase;
  logic       write_ok;

  assign index        = apb_paddr[4:2];
  assign addr_hit     = (apb_paddr[1:0] == 2'b00) && (apb_paddr[11:5] == '0) && (index <= INDEX_ID);
  assign read_only    = (index == INDEX_STATUS) || (index == INDEX_ID);
  assign setup_phase  = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable && apb_rst_n;
  assign write_ok     = access_phase && apb_pwrite && addr_hit && !read_only;

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (index)
      INDEX_CTRL:       read_value[0] = reg_enable;
      INDEX_WIDTH:      read_value[12:0] = reg_width;
      INDEX_HEIGHT:     read_value[12:0] = reg_height;
      INDEX_STATUS:     read_value[2:0] = status_sync;
      INDEX_CLAMP_FLAG: read_value = '0;
      INDEX_ID:         read_value = ID_VALUE;
      default:          read_value = '0;
    endcase
  end

  // Select the reset value
  logic [31:0] reset_value;

  always_comb begin
    case (index)
      INDEX_WIDTH:  reset_value = 32'(WIDTH_MIN);
      INDEX_HEIGHT: reset_value = 32'(HEIGHT_MIN);
      INDEX_ID:     reset_value = ID_VALUE;
      default:      reset_value = '0;
    endcase
  end

  // Register response in the setup phase
  // Register read data and the error flag one cycle early so that the access phase drives them from flops
  // with zero wait states. An access held through presetn completes in the cycle after the reset, so the
  // reset branch loads its response from the bus as well, with the registers at their reset values.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_prdata  <= (apb_psel && addr_hit && !apb_pwrite) ? reset_value : '0;
      apb_pslverr <= apb_psel && (!addr_hit || (apb_pwrite && read_only));
    end else if (setup_phase) begin
      apb_prdata  <= (addr_hit && !apb_pwrite) ? read_value : '0;
      apb_pslverr <= !addr_hit || (apb_pwrite && read_only);
    end else begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  assign apb_pready = apb_rst_n;

  // Clamp and round written sizes
  logic [12:0] write_width;
  logic [12:0] write_height;

  always_comb begin
    if (apb_pwdata[12:0] > SIZE_MAX) write_width = SIZE_MAX;
    else write_width = {apb_pwdata[12:3], 3'b000};
    if (write_width < WIDTH_MIN) write_width = WIDTH_MIN;

    if (apb_pwdata[12:0] > SIZE_MAX) write_height = SIZE_MAX;
    else write_height = {apb_pwdata[12:1], 1'b0};
    if (write_height < HEIGHT_MIN) write_height = HEIGHT_MIN;
  end

  // Update registers
  logic clear_write;

  assign clear_write = write_ok && (index == INDEX_STATUS_CLR);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      reg_enable <= 1'b0;
      reg_width  <= WIDTH_MIN;
      reg_height <= HEIGHT_MIN;
    end else if (write_ok) begin
      case (index)
        INDEX_CTRL:   reg_enable <= apb_pwdata[0];
        INDEX_WIDTH:  reg_width  <= write_width;
        INDEX_HEIGHT: reg_height <= write_height;
        default:      ;
      endcase
    end
  end

  // Start a push when idle
  // Also push while the core reports no settings loaded, because that level is how the pclk side learns of a
  // core reset, however short.
  logic idle;
  logic settings_differ;
  logic start_push;

  assign idle            = !req && !ack_sync;
  assign settings_differ = (reg_enable != shadow_enable) || (reg_width != shadow_width) ||
                           (reg_height != shadow_height);
  assign start_push      = idle && (push_pending || !loaded_sync || settings_differ ||
                                    pending_clear_flag || pending_clear_qp);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      req                <= 1'b0;
      push_pending       <= 1'b1;
      pending_clear_flag <= 1'b0;
      pending_clear_qp   <= 1'b0;
      shadow_enable      <= 1'b0;
      shadow_width       <= WIDTH_MIN;
      shadow_height      <= HEIGHT_MIN;
      shadow_clear_flag  <= 1'b0;
      shadow_clear_qp    <= 1'b0;
    end else begin
      if (start_push) begin
        req               <= 1'b1;
        push_pending      <= 1'b0;
        shadow_enable     <= reg_enable;
        shadow_width      <= reg_width;
        shadow_height     <= reg_height;
        shadow_clear_flag <= pending_clear_flag;
        shadow_clear_qp   <= pending_clear_qp;
      end else if (req && ack_sync) begin
        req <= 1'b0;
      end

      if (clear_write) begin
        pending_clear_flag <= apb_pwdata[1] || (pending_clear_flag && !start_push);
        pending_clear_qp   <= apb_pwdata[2] || (pending_clear_qp && !start_push);
      end else if (start_push) begin
        pending_clear_flag <= 1'b0;
        pending_clear_qp   <= 1'b0;
      end
    end
  end

  // Synchronise req into clk
  logic req_sync;
  logic ack;
  logic loaded;
  logic capture;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign capture = req_sync && !ack;

  // Capture settings in the core
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack            <= 1'b0;
      loaded         <= 1'b0;
      cfg_enable     <= 1'b0;
      cfg_width      <= WIDTH_MIN;
      cfg_height     <= HEIGHT_MIN;
      clear_flag_err <= 1'b0;
      clear_qp_range <= 1'b0;
    end else begin
      ack            <= req_sync;
      clear_flag_err <= capture && shadow_clear_flag;
      clear_qp_range <= capture && shadow_clear_qp;
      if (capture) begin
        loaded     <= 1'b1;
        cfg_enable <= shadow_enable;
        cfg_width  <= shadow_width;
        cfg_height <= shadow_height;
      end
    end
  end

  // Return ack and status to pclk
  sync_2ff #(.WIDTH(2)) u_ack_sync (
    .clk (pclk),
    .d   ({loaded, ack}),
    .q   ({loaded_sync, ack_sync})
  );

  sync_2ff #(.WIDTH(3)) u_status_sync (
    .clk (pclk),
    .d   ({status_qp_range, status_flag_err, status_busy}),
    .q   (status_sync)
  );

endmodule
