// Result scoreboard

module erc_scoreboard
  import erc_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept_valid,
  input  logic [63:0]       accept_data,
  input  logic              accept_error,
  input  logic [15:0][31:0] table_base,
  input  logic [15:0][7:0]  table_anchor,
  input  logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [39:0]       m_axi_araddr,
  input  logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  input  logic [511:0]      m_axis_tdata,
  input  logic              m_axis_tlast,
  input  logic [16:0]       m_axis_tuser,
  input  logic              reference_valid,
  input  result_t           reference_data,
  input  logic [16:0]       reference_user,
  output int                results_received,
  output int                results_flagged,
  output int                bags_dropped,
  output int                pending,
  output int                references_left,
  output int                errors
);

  typedef struct {
    result_t     data;
    logic [16:0] user;
    int          index;
  } expected_t;

  typedef struct {
    result_t     data;
    logic [16:0] user;
  } reference_t;

  expected_t  expected [$];
  reference_t reference [$];
  bit         requested [logic [39:0]];

  // Open bag
  bit            bag_open = 0;
  logic [15:0]   bag_number;
  logic [7:0]    bag_anchor;
  bit            bag_error;
  logic [39:0]   bag_rows [$];

  // Stream packet being received
  int          beat = 0;
  result_t     packet;
  logic [16:0] packet_user;

  int     bags_closed = 0;
  longint cycle = 0;

  initial begin
    results_received = 0;
    results_flagged = 0;
    bags_dropped = 0;
    pending = 0;
    references_left = 0;
    errors = 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR scoreboard cycle %0d: %s", cycle, text);
  endtask

  // Sum a bag's rows in acceptance order and normalize
  function automatic result_t reduce(input logic [7:0] anchor);
    logic signed [31:0] totals [ELEMENTS];
    logic [ELEMENTS-1:0][15:0] values;
    row_image_t image;
    logic signed [31:0] aligned;
    for (int row = 0; row < bag_rows.size(); row++) begin
      image = row_contents(bag_rows[row]);
      for (int element = 0; element < ELEMENTS; element++) begin
        aligned = align(image[element / LANES][8*(element % LANES) +: 8],
                        image[4][8*(element / LANES) +: 8], anchor);
        totals[element] = (row == 0) ? aligned : saturating_add(totals[element], aligned);
      end
    end
    for (int element = 0; element < ELEMENTS; element++)
      values[element] = to_bf16(totals[element], anchor);
    return pack_result(values);
  endfunction

  function automatic string describe(input result_t want, input result_t got);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int column = 0; column < COLUMNS; column++)
      for (int beat_index = 0; beat_index < 4; beat_index++)
        for (int i = 0; i < 8; i++)
          if (want[beat_index][128*column + 16*i +: 16] !== got[beat_index][128*column + 16*i +: 16]
              && shown < 4) begin
            text = {text, $sformatf(" element %0d want %h got %h;", 32*column + 8*beat_index + i,
                                    want[beat_index][128*column + 16*i +: 16],
                                    got[beat_index][128*column + 16*i +: 16])};
            shown++;
          end
    return text;
  endfunction

  // Close a bag and queue its result
  task automatic close_bag();
    expected_t item;
    reference_t model;
    item.data = reduce(bag_anchor);
    item.user = {bag_error, bag_number};
    item.index = bags_closed;
    if (reference.size() > 0) begin
      model = reference.pop_front();
      if (model.data !== item.data || model.user !== item.user)
        report($sformatf("bench and reference model differ on bag %0d (%h):%s", bags_closed, bag_number,
                         describe(model.data, item.data)));
    end
    expected.push_back(item);
    bags_closed++;
    bag_open = 0;
    bag_rows.delete();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (beat != 0 || expected.size() > 0 || bag_open)
        bags_dropped += expected.size() + (bag_open ? 1 : 0);
      expected.delete();
      bag_rows.delete();
      bag_open = 0;
      beat = 0;
      requested.delete();
    end else begin
      // Take a reference result
      if (reference_valid) begin
        reference_t item;
        item.data = reference_data;
        item.user = reference_user;
        reference.push_back(item);
      end

      // Record an accepted lookup
      if (accept_valid) begin
        logic [3:0] table_index;
        logic [39:0] address;
        table_index = accept_data[35:32];
        address = row_address(table_base[table_index], accept_data[31:0]);
        if (!bag_open) begin
          bag_open = 1;
          bag_number = accept_data[51:36];
          bag_anchor = table_anchor[table_index];
          bag_error = 0;
        end
        bag_rows.push_back(address);
        bag_error |= accept_error;
        requested[address] = 1;
        if (accept_data[52])
          close_bag();
      end

      // Check each row read
      if (m_axi_arvalid && m_axi_arready && !requested.exists(m_axi_araddr))
        report($sformatf("read of %h, which no accepted lookup asked for", m_axi_araddr));

      // Check each result beat
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tlast !== (beat == 3))
          report($sformatf("tlast %b on beat %0d", m_axis_tlast, beat));
        if (beat > 0 && m_axis_tuser !== packet_user)
          report($sformatf("tuser %h on beat %0d differs from %h on beat 0", m_axis_tuser, beat, packet_user));
        packet[beat] = m_axis_tdata;
        packet_user = m_axis_tuser;
        beat++;
        if (beat == 4) begin
          beat = 0;
          results_received++;
          if (expected.size() == 0) begin
            report($sformatf("result %h with no bag pending", packet_user));
          end else begin
            expected_t want;
            want = expected.pop_front();
            if (packet_user[16])
              results_flagged++;
            if (packet_user !== want.user)
              report($sformatf("bag %0d: tuser %h, want %h", want.index, packet_user, want.user));
            // The elements of a flagged result are undefined; only its number and flag count.
            if (!want.user[16] && packet !== want.data)
              report($sformatf("bag %0d (%h): result differs:%s", want.index, want.user,
                               describe(want.data, packet)));
          end
        end
      end
    end
    pending = expected.size() + (bag_open ? 1 : 0);
    references_left = reference.size();
  end

endmodule
