// Trace file monitor, bound into every trace_capture of a simulation. It follows the ring writes of
// each capture and, once the capture is done or stopped, writes the entries that the ring then
// holds to <prefix>-<n>.trace in the lab package's trace file format. It stays quiet without
// +trace_monitor=<prefix>.
module trace_file_monitor #(
  parameter int ENTRIES = 4096
) (
  input logic        clk,
  input logic        rst,
  input logic        arm_request,
  input logic        store,
  input logic [71:0] store_entry,
  input logic        trigger_match,
  input logic        armed,
  input logic        triggered,
  input logic        done,
  input logic [12:0] stored,
  input logic [15:0] dropped,
  input logic [14:0] trigger_setting,
  input logic [11:0] pretrigger,
  input logic [11:0] capture_pretrigger
);

  string prefix;
  string identity;
  bit    enabled;
  int    captures;

  initial begin
    enabled = $value$plusargs("trace_monitor=%s", prefix);
    if (!$value$plusargs("trace_identity=%s", identity)) identity = "";
    identity = identity.tolower();
    if (identity != "") begin
      bit hex;
      hex = identity.len() == 40;
      foreach (identity[index])
        hex &= (identity[index] >= "0" && identity[index] <= "9")
            || (identity[index] >= "a" && identity[index] <= "f");
      if (!hex) $error("trace_file_monitor: +trace_identity=%s is not 40 hex digits", identity);
    end
    captures = 0;
  end

  function automatic string event_name(logic [3:0] code);
    case (code)
      4'd1:  return "REQ_ACCEPTED";
      4'd2:  return "REQ_NAKED";
      4'd3:  return "FETCHED";
      4'd4:  return "SLOT_READY";
      4'd5:  return "RESP_SENT";
      4'd6:  return "ACK_RECEIVED";
      4'd7:  return "NAK_RECEIVED";
      4'd8:  return "TIMEOUT";
      4'd9:  return "REPLAY";
      4'd10: return "LINK_CHANGE";
      4'd11: return "QP_ERROR";
      4'd12: return "DUPLICATE";
      4'd13: return "ACK_DROPPED";
      4'd14: return "MARKED";
      4'd15: return "CNP_SENT";
      default: return $sformatf("CODE_%0d", code);
    endcase
  endfunction

  // entries of the open capture, split at the trigger
  logic [71:0] before_trigger[$];
  logic [71:0] after_trigger[$];
  bit          open;
  bit          closing;

  // The ring keeps the last capture_pretrigger entries before the trigger and every entry after
  // it, or the last ENTRIES entries when nothing triggered. We count this out from the stores
  // rather than reading the ring, so a wrong ring address shows up against the readout.
  task automatic write_file();
    logic [71:0] kept[$];
    int          keep;
    int          file;
    string       name;

    keep = triggered ? int'(capture_pretrigger) : ENTRIES;
    if (keep > before_trigger.size()) keep = before_trigger.size();
    for (int index = before_trigger.size() - keep; index < before_trigger.size(); index++)
      kept.push_back(before_trigger[index]);
    foreach (after_trigger[index]) kept.push_back(after_trigger[index]);
    if (kept.size() != int'(stored))
      $error("trace_file_monitor: %0d entries kept, the trace unit counts %0d stored",
             kept.size(), stored);

    captures++;
    name = $sformatf("%s-%0d.trace", prefix, captures);
    file = $fopen(name, "w");
    if (file == 0) begin
      $error("trace_file_monitor: cannot open %s", name);
      return;
    end

    // header
    $fwrite(file, "esino-rdma trace 1\n");
    $fwrite(file, "identity %s modified 0\n", identity == "" ? "none" : identity);
    $fwrite(file, "trigger event=%s engine=%s qp=%s pretrigger=%0d\n",
            trigger_setting[12] ? event_name(trigger_setting[3:0]) : "any",
            trigger_setting[13] ? $sformatf("%0d", trigger_setting[5:4]) : "any",
            trigger_setting[14] ? $sformatf("%0d", trigger_setting[9:6]) : "any",
            pretrigger);
    $fwrite(file, "status armed=%0d triggered=%0d done=%0d\n", armed, triggered, done);
    $fwrite(file, "stored %0d\n", stored);
    $fwrite(file, "lost %0d\n", dropped);
    $fwrite(file, "cycle engine qp event info\n");

    // entries, oldest first
    foreach (kept[index])
      $fwrite(file, "%0d %0d %0d %s 0x%h\n", kept[index][71:24], kept[index][23:22],
              kept[index][17:14], event_name(kept[index][21:18]), {2'b00, kept[index][13:0]});
    $fclose(file);
  endtask

  // The lost count takes in the losses of the last capturing cycle only a cycle after done rises,
  // so the file is written a cycle after the end is seen.
  always @(posedge clk or posedge rst) begin
    if (rst) begin
      open    <= 1'b0;
      closing <= 1'b0;
      before_trigger.delete();
      after_trigger.delete();
    end else if (enabled) begin
      if (arm_request) begin
        open    <= 1'b1;
        closing <= 1'b0;
        before_trigger.delete();
        after_trigger.delete();
      end else begin
        if (store) begin
          if (triggered || trigger_match) begin
            after_trigger.push_back(store_entry);
          end else begin
            before_trigger.push_back(store_entry);
            if (before_trigger.size() > ENTRIES) void'(before_trigger.pop_front());
          end
        end
        if (open && armed && done) begin
          open    <= 1'b0;
          closing <= 1'b1;
        end
        if (closing) begin
          closing <= 1'b0;
          write_file();
        end
      end
    end
  end

endmodule

bind trace_capture trace_file_monitor #(.ENTRIES(ENTRIES)) file_monitor (
  .clk               (clk),
  .rst               (rst),
  .arm_request       (arm_request),
  .store             (store),
  .store_entry       (store_entry),
  .trigger_match     (trigger_match),
  .armed             (armed),
  .triggered         (triggered),
  .done              (done),
  .stored            (stored),
  .dropped           (dropped),
  .trigger_setting   (trigger_setting),
  .pretrigger        (pretrigger),
  .capture_pretrigger(capture_pretrigger)
);
