// ============================================================================
// chip_checker.sv
// Record, readback and stamp checker
// ============================================================================

`timescale 1ns/1ps

module chip_checker (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         pps,
  input  logic         ovf,
  input  logic         header_strobe,
  input  int           header_tag,
  input  int           record_count,
  input  logic [127:0] record_data,
  input  int           readback_count,
  input  logic [6:0]   readback_address,
  input  logic [15:0]  readback_data
);

  localparam logic [31:0] STAMP_MASK = 32'hFF00_FFFF;

  real period_ns         = 9.708;
  real stamp_window_ns   = 600.0;
  bit  strict_order      = 1'b1;
  bit  ovf_allowed       = 1'b0;
  bit  armed             = 1'b0;
  bit  readback_log_only = 1'b0;
  int  errors            = 0;

  // Expected records, oldest first
  int          expect_tag [$];
  logic [31:0] expect_word0 [$];
  logic [31:0] expect_word2 [$];
  logic [31:0] expect_word3 [$];

  // Expected readbacks
  logic [6:0]  expect_rb_address [$];
  logic [15:0] expect_rb_data [$];
  logic [15:0] expect_rb_mask [$];
  string       expect_rb_note [$];

  // Readbacks taken without expectations
  logic [6:0]  rb_log_address [$];
  logic [15:0] rb_log_data [$];

  // Stamp references
  realtime     header_time [int];
  real         stamp_slack [int];
  realtime     pps_time [$];
  realtime     release_time        = 0.0;
  bit          pps_armed           = 1'b0;
  bit          pps_high_at_release = 1'b0;

  // Results
  int          records_checked   = 0;
  int          readbacks_checked = 0;
  realtime     last_record_time  = 0.0;
  int          last_record_tag   = -1;
  int          last_sequence     = 0;
  longint      last_since        = 0;
  real         latency_min       = 1.0e9;
  real         latency_max       = -1.0e9;
  bit          ovf_reported      = 1'b0;
  bit          tag_seen [int];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t checker: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Expectations
  // ---------------------------------------------------------------------------

  task automatic expect_record(input int tag, input logic [31:0] word0, input logic [31:0] word2,
                               input logic [31:0] word3);
    expect_tag.push_back(tag);
    expect_word0.push_back(word0 & STAMP_MASK);
    expect_word2.push_back(word2);
    expect_word3.push_back(word3);
  endtask

  // Incomplete record: channel, SF, stamp and flag only
  task automatic expect_incomplete(input int tag, input logic [3:0] channel, input logic [3:0] sf);
    expect_record(tag, {channel, sf, 24'h0}, 32'h0000_0080, 32'h0);
  endtask

  task automatic expect_readback(input logic [6:0] address, input logic [15:0] data,
                                 input logic [15:0] mask, input string note = "");
    expect_rb_address.push_back(address);
    expect_rb_data.push_back(data);
    expect_rb_mask.push_back(mask);
    expect_rb_note.push_back(note);
  endtask

  task automatic forget_tag(input int tag);
    for (int i = 0; i < expect_tag.size(); i++) begin
      if (expect_tag[i] == tag) begin
        expect_tag.delete(i);
        expect_word0.delete(i);
        expect_word2.delete(i);
        expect_word3.delete(i);
        return;
      end
    end
  endtask

  task automatic forget_all();
    expect_tag.delete();
    expect_word0.delete();
    expect_word2.delete();
    expect_word3.delete();
    expect_rb_address.delete();
    expect_rb_data.delete();
    expect_rb_mask.delete();
    expect_rb_note.delete();
  endtask

  function automatic int outstanding();
    return expect_tag.size();
  endfunction

  function automatic int readbacks_outstanding();
    return expect_rb_address.size();
  endfunction

  function automatic bit record_seen(input int tag);
    return tag_seen.exists(tag);
  endfunction

  // PPS_SEQ as the edges counted since the last release
  function automatic logic [15:0] pps_sequence();
    return 16'(pps_time.size() % 256);
  endfunction

  // ---------------------------------------------------------------------------
  // Stamp references
  // ---------------------------------------------------------------------------

  // A pps level that is already high at the release is not an edge, so an
  // edge counts only after the pin has been seen low out of reset
  always @(negedge rst_n) begin
    pps_time.delete();
    pps_armed = 1'b0;
  end

  always @(posedge rst_n) begin
    release_time        = $realtime;
    pps_high_at_release = (pps !== 1'b0);
    pps_armed           = (pps === 1'b0);
  end

  always @(negedge pps) begin
    if (rst_n) begin
      pps_armed = 1'b1;
    end
  end

  always @(posedge pps) begin
    if (rst_n && pps_armed) begin
      pps_time.push_back($realtime);
    end
  end

  always @(header_strobe) begin
    header_time[header_tag] = $realtime;
  end

  always @(posedge core_clk) begin
    if (armed && ovf && !ovf_allowed && !ovf_reported) begin
      ovf_reported = 1'b1;
      fail("ovf asserted");
    end
  end

  // The PPS edge is latched 1 to 4 cycles after it reaches the pin, and the
  // counter starts 1 to 4 cycles after reset release.
  task automatic check_stamp(input int tag, input logic [7:0] pps_sequence, input logic [31:0] since);
    realtime header;
    realtime reference;
    real     low;
    real     high;
    int      index;

    if (!header_time.exists(tag)) begin
      fail($sformatf("record of capture %0d whose header was never sent", tag));
      return;
    end
    header = header_time[tag];

    index = int'(pps_sequence);
    if (index > pps_time.size()) begin
      fail($sformatf("capture %0d: PPS sequence %0d after %0d pulses%s", tag, index, pps_time.size(),
                     pps_high_at_release ? ", with pps already high at the release of rst_n" : ""));
      return;
    end
    reference = (index == 0) ? release_time : pps_time[index - 1];

    low  = reference + (real'(since) + 1.0) * period_ns;
    high = reference + (real'(since) + 5.0) * period_ns;
    if (high < header || low > header + (stamp_slack.exists(tag) ? stamp_slack[tag] : stamp_window_ns)) begin
      fail($sformatf("capture %0d: %0d cycles since PPS %0d puts the stamp at %0.1f ns, header at %0.1f ns",
                     tag, since, index, reference + real'(since) * period_ns, header));
      return;
    end
    if (index < pps_time.size()) begin
      if (pps_time[index] + 4.0 * period_ns < (low > header ? low : header)) begin
        fail($sformatf("capture %0d: PPS sequence %0d, but pulse %0d was latched before the header",
                       tag, index, index + 1));
      end
    end

    begin
      real latency;
      latency = reference + (real'(since) + 3.0) * period_ns - header;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  int records_seen   = 0;
  int readbacks_seen = 0;

  always @(record_count) begin
    if (record_count != records_seen) begin
      records_seen = record_count;
      take_record();
    end
  end

  task automatic take_record();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    int          found;
    int          first;


    word0 = record_data[127:96];
    word1 = record_data[95:64];
    word2 = record_data[63:32];
    word3 = record_data[31:0];
    last_record_time = $realtime;

    found = -1;
    first = -1;
    for (int i = 0; i < expect_tag.size(); i++) begin
      if (expect_word0[i] == (word0 & STAMP_MASK)) begin
        if (first < 0) first = i;
        if (expect_word2[i] == word2 && expect_word3[i] == word3) begin
          found = i;
          break;
        end
      end
      if (strict_order) break;
    end

    if (found < 0) begin
      if (first >= 0) begin
        fail($sformatf("record %08h %08h %08h %08h, expected %08h ........ %08h %08h (capture %0d)",
                       word0, word1, word2, word3, expect_word0[first], expect_word2[first],
                       expect_word3[first], expect_tag[first]));
      end else if (expect_tag.size() != 0) begin
        fail($sformatf("record %08h %08h %08h %08h, next expected %08h ........ %08h %08h (capture %0d)",
                       word0, word1, word2, word3, expect_word0[0], expect_word2[0], expect_word3[0],
                       expect_tag[0]));
      end else begin
        fail($sformatf("record %08h %08h %08h %08h not expected", word0, word1, word2, word3));
      end
    end else begin
      last_record_tag = expect_tag[found];
      last_sequence   = int'(word0[23:16]);
      last_since      = longint'(word1);
      check_stamp(expect_tag[found], word0[23:16], word1);
      tag_seen[expect_tag[found]] = 1'b1;
      expect_tag.delete(found);
      expect_word0.delete(found);
      expect_word2.delete(found);
      expect_word3.delete(found);
      records_checked++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Readbacks
  // ---------------------------------------------------------------------------

  always @(readback_count) begin
    if (readback_count != readbacks_seen) begin
      readbacks_seen = readback_count;
      take_readback();
    end
  end

  task automatic take_readback();
    if (readback_log_only) begin
      rb_log_address.push_back(readback_address);
      rb_log_data.push_back(readback_data);
    end else if (expect_rb_address.size() == 0) begin
      fail($sformatf("readback %02h = %04h not expected", readback_address, readback_data));
    end else begin
      if (readback_address !== expect_rb_address[0] ||
          (readback_data & expect_rb_mask[0]) !== (expect_rb_data[0] & expect_rb_mask[0])) begin
        fail($sformatf("readback %02h = %04h, expected %02h = %04h under mask %04h%s",
                       readback_address, readback_data, expect_rb_address[0], expect_rb_data[0],
                       expect_rb_mask[0], expect_rb_note[0] == "" ? "" : {", ", expect_rb_note[0]}));
      end
      void'(expect_rb_address.pop_front());
      void'(expect_rb_data.pop_front());
      void'(expect_rb_mask.pop_front());
      void'(expect_rb_note.pop_front());
      readbacks_checked++;
    end
  endtask

endmodule
