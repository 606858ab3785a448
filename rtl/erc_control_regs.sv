// Control registers

module erc_control_regs (
  input  logic               clk,
  input  logic               lite_clk,
  input  logic               rst_n,
  input  logic               lite_rst_n,
  input  logic               lite_clock_enable,

  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [11:0]        s_axil_awaddr,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  output logic [1:0]         s_axil_bresp,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  input  logic [11:0]        s_axil_araddr,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,

  output logic               lookup_enable,
  output logic [15:0][31:0]  table_base,
  output logic [15:0][7:0]   table_anchor,
  output logic               flush_request,
  input  logic               flush_busy,
  input  logic               busy,
  input  logic               walk_active,

  input  logic               event_hit,
  input  logic               event_miss,
  input  logic               event_merge,
  input  logic               event_bag,
  input  logic               event_fill_error
);

  // Map the registers
  // The whole byte address is decoded, so an address with bits 1:0 set matches no register.
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] HIT_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] MISS_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] MERGE_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] BAG_COUNT_ADDRESS = 12'h01C;
  localparam logic [11:0] ERROR_COUNT_ADDRESS = 12'h020;
  localparam logic [5:0]  BASE_GROUP = 6'h04;
  localparam logic [5:0]  ANCHOR_GROUP = 6'h08;

  localparam int HIT = 0;
  localparam int MISS = 1;
  localparam int MERGE = 2;
  localparam int BAG = 3;
  localparam int ERROR = 4;

  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] strobe_mask;
  logic        write_fire;

  logic        read_address_held;
  logic [11:0] read_address;
  logic [31:0] read_value;

  logic        flush_write;
  logic        status_clear_write;
  logic [4:0]  counter_clear_write;

  logic        flush_take;
  logic        status_clear;
  logic [4:0]  counter_clear;
  logic [4:0]  counter_event;
  logic [4:0][31:0] event_count;
  logic        fill_error;
  logic        lite_reset_previous;
  logic        enable;
  logic        core_reset_seen;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Hold write address and data
  // Both readies stay low from their handshake until the response is taken.
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address_held <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end else if (!write_address_held && (!s_axil_bvalid || s_axil_bready)) begin
        s_axil_awready <= 1'b1;
      end

      if (s_axil_wvalid && s_axil_wready) begin
        write_data_held <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end else if (!write_data_held && (!s_axil_bvalid || s_axil_bready)) begin
        s_axil_wready <= 1'b1;
      end

      if (write_fire)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      write_address <= s_axil_awaddr;
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign write_fire = write_address_held && write_data_held;

  // Write configuration registers
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n)
      enable <= 1'b0;
    else if (write_fire && write_address == CTRL_ADDRESS && write_strobe[0])
      enable <= write_data[0];
  end

  // Close the lookup port ahead of the control reset
  // The control reset clears ENABLE, BASE and ANCHOR one lite_clk edge after it is synchronized,
  // and lkp_ready is registered in clk. The synchronized reset therefore closes the port one
  // lite_clk cycle before they clear, so that no lookup is accepted with a cleared value.
  assign lookup_enable = enable & lite_rst_n;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  for (genvar t = 0; t < 16; t++) begin : gen_table
    always_ff @(posedge lite_clk) begin
      if (!lite_rst_n) begin
        table_base[t] <= '0;
        table_anchor[t] <= '0;
      end else if (write_fire) begin
        if (write_address == {BASE_GROUP, 4'(t), 2'b00})
          table_base[t] <= (table_base[t] & ~strobe_mask) | (write_data & strobe_mask);
        if (write_address == {ANCHOR_GROUP, 4'(t), 2'b00} && write_strobe[0])
          table_anchor[t] <= write_data[7:0];
      end
    end
  end

  // Decode one-shot writes
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      flush_write <= 1'b0;
      status_clear_write <= 1'b0;
      counter_clear_write <= '0;
    end else begin
      flush_write <= write_fire && write_address == CTRL_ADDRESS && write_strobe[0] && write_data[1];
      status_clear_write <= write_fire && write_address == STATUS_ADDRESS && write_strobe[0] && write_data[2];
      counter_clear_write[HIT] <= write_fire && write_address == HIT_COUNT_ADDRESS;
      counter_clear_write[MISS] <= write_fire && write_address == MISS_COUNT_ADDRESS;
      counter_clear_write[MERGE] <= write_fire && write_address == MERGE_COUNT_ADDRESS;
      counter_clear_write[BAG] <= write_fire && write_address == BAG_COUNT_ADDRESS;
      counter_clear_write[ERROR] <= write_fire && write_address == ERROR_COUNT_ADDRESS;
    end
  end

  // Act once per lite_clk cycle
  // A one-shot lasts one lite_clk cycle, two clk cycles. lite_clock_enable is high only in the clk cycle
  // that ends on a lite_clk edge, so each one-shot acts once.
  assign flush_take = flush_write && lite_clock_enable;
  assign status_clear = status_clear_write && lite_clock_enable;
  assign counter_clear = counter_clear_write & {5{lite_clock_enable}};

  // Count core events
  // A clear and an event in the same cycle leave the count at one, so no event is lost.
  assign counter_event = {event_fill_error, event_bag, event_merge, event_miss, event_hit};

  for (genvar i = 0; i < 5; i++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        event_count[i] <= '0;
      else if (counter_clear[i])
        event_count[i] <= {31'b0, counter_event[i]};
      else
        event_count[i] <= event_count[i] + {31'b0, counter_event[i]};
    end
  end

  // Keep sticky fill error
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_error <= 1'b0;
    else
      fill_error <= event_fill_error || (fill_error && !status_clear);
  end

  // Request flushes
  // The end of a control reset also requests a flush, except when the core was reset meanwhile.
  // The core's walk has then cleared the tags, and ENABLE at 0 has kept every lookup out since.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      lite_reset_previous <= 1'b1;
      core_reset_seen <= 1'b1;
    end else begin
      flush_request <= flush_take || (lite_rst_n && !lite_reset_previous && !core_reset_seen);
      lite_reset_previous <= lite_rst_n;
      if (lite_rst_n)
        core_reset_seen <= 1'b0;
    end
  end

  // Hold read address
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_held <= 1'b1;
        s_axil_arready <= 1'b0;
      end else if (read_address_held) begin
        read_address_held <= 1'b0;
      end else if (!s_axil_rvalid || s_axil_rready) begin
        s_axil_arready <= 1'b1;
      end

      if (read_address_held)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_arvalid && s_axil_arready)
      read_address <= s_axil_araddr;
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (read_address)
      CTRL_ADDRESS:
        read_value = {30'b0, flush_write || flush_request || flush_busy, enable};
      STATUS_ADDRESS:
        read_value = {29'b0, fill_error, walk_active, busy};
      HIT_COUNT_ADDRESS:
        read_value = event_count[HIT];
      MISS_COUNT_ADDRESS:
        read_value = event_count[MISS];
      MERGE_COUNT_ADDRESS:
        read_value = event_count[MERGE];
      BAG_COUNT_ADDRESS:
        read_value = event_count[BAG];
      ERROR_COUNT_ADDRESS:
        read_value = event_count[ERROR];
      default: begin
        if (read_address[11:6] == BASE_GROUP && read_address[1:0] == 2'b00)
          read_value = table_base[read_address[5:2]];
        else if (read_address[11:6] == ANCHOR_GROUP && read_address[1:0] == 2'b00)
          read_value = {24'b0, table_anchor[read_address[5:2]]};
      end
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n)
      s_axil_rdata <= '0;
    else if (read_address_held)
      s_axil_rdata <= read_value;
  end

endmodule
