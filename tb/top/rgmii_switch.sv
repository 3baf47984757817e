// Switch model from the transmit pins to the receive pins, with the PHY of every receiver.
module rgmii_switch #(
  // Receive cycle less C at the rising RXC edge of the first octet after the SFD. It is
  // minus the receive MAC's RX_STAMP_OFFSET and must follow it.
  parameter int RX_CYCLE_OFFSET = 0
) (
  input  logic [7:0]      txc,
  input  logic [7:0]      tx_ctl,
  input  logic [7:0][3:0] txd,
  input  logic [63:0]     cycle,
  input  logic            active,             // directives loaded and pins checked
  input  logic            closing,            // end of the case, run the closing checks
  output logic [7:0]      rxc,
  output logic [7:0]      rx_ctl,
  output logic [7:0][3:0] rxd,
  output int              errors,
  output logic            idle                // nothing queued, nothing on any wire
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BYTES = 2048;
  localparam int REPORT_LIMIT = 16;
  localparam realtime MARGIN = 1.2;           // setup and hold that the PHY must leave at the pins

  // Idle, data with RX_DV, and RX_ER in bits 9 and 8 of a wire entry
  localparam int DV = 512;
  localparam int ER = 256;

  string directory;
  int    log_handle;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR switch cycle %0d: %s", cycle, message);
  endfunction

  // RECORDS
  // A record is one frame as the switch delivers it. It may be sent more than once.
  logic [7:0] pool [$];
  int         record_offset [$];
  int         record_length [$];
  int         record_error [$];               // byte that carries RX_ER, -1 for none
  int         record_no_sfd [$];
  longint     record_ready [$];

  logic [7:0] scratch [$];

  function automatic int make_record(int error_byte, int no_sfd, longint ready);
    record_offset.push_back(pool.size());
    record_length.push_back(scratch.size());
    record_error.push_back(error_byte);
    record_no_sfd.push_back(no_sfd);
    record_ready.push_back(ready);
    foreach (scratch[i]) pool.push_back(scratch[i]);
    return record_offset.size() - 1;
  endfunction

  // DIRECTIVES
  int     route [8];
  longint delay [8];
  int     preamble [8];
  int     gap [8];
  string  action_kind [$];
  int     action_port [$];
  int     action_frame [$];
  int     action_argument [$];
  int     action_used [$];
  int     inject_port [$];
  longint inject_at [$];
  int     inject_record [$];
  int     inject_sent [$];
  int     carrier_port [$];
  longint carrier_at [$];
  int     carrier_sent [$];
  int     carriers_seen [8];
  int     pause_port [$];
  longint pause_from [$];
  longint pause_to [$];

  // PLANTED FAULTS
  // +plant_phy=KIND,PORT for the self-test: skew moves the data 0.9 ns towards the edge,
  // ppm runs the clock 150 ppm off its setting, preamble adds a preamble byte, gap takes a
  // byte from the gap, byte flips bit 0 of the first data byte on the wire, sfd spoils the
  // SFD of the first frame, er leaves RX_ER out and carrier sends a false carrier without it.
  string plant_kind = "";
  int    plant_port = -1;

  initial begin
    string text, line, word, hex;
    int    handle, a, b, c, d, no_sfd;
    longint at;

    errors = 0;
    for (int p = 0; p < 8; p++) begin
      route[p] = -1;
      delay[p] = 0;
      preamble[p] = 7;
      gap[p] = 12;
      carriers_seen[p] = 0;
    end
    if ($value$plusargs("plant_phy=%s", text)) begin
      int comma;
      comma = -1;
      for (int i = 0; i < text.len(); i++) if (text[i] == ",") comma = i;
      if (comma > 0) begin
        plant_kind = text.substr(0, comma - 1);
        word = text.substr(comma + 1, text.len() - 1);
        plant_port = word.atoi();
      end
    end
    if (!$value$plusargs("dir=%s", directory)) directory = ".";

    handle = $fopen({directory, "/switch.txt"}, "r");
    if (handle == 0) report("switch.txt missing");
    else begin
      while ($fgets(line, handle)) begin
        if ($sscanf(line, "%s", word) != 1) continue;
        if (word == "phy" && $sscanf(line, "%s %d %d %d", word, a, b, c) == 4) begin
          preamble[a] = b;
          gap[a] = c;
        end else if (word == "route" && $sscanf(line, "%s %d %d %d", word, a, b, c) == 4) begin
          route[a] = b;
          delay[a] = c;
        end else if (word == "action" && $sscanf(line, "%s %s %d %d %d", word, text, a, b, c) == 5) begin
          action_kind.push_back(text);
          action_port.push_back(a);
          action_frame.push_back(b);
          action_argument.push_back(c);
          action_used.push_back(0);
        end else if (word == "pause" && $sscanf(line, "%s %d %d %d", word, a, at, b) == 4) begin
          pause_port.push_back(a);
          pause_from.push_back(at);
          pause_to.push_back(b);
        end else if (word == "carrier" && $sscanf(line, "%s %d %d", word, a, at) == 3) begin
          carrier_port.push_back(a);
          carrier_at.push_back(at);
          carrier_sent.push_back(0);
        end else if (word == "inject" && $sscanf(line, "%s %d %d %d %s", word, a, at, no_sfd, hex) == 5) begin
          scratch.delete();
          for (int i = 0; i + 1 < hex.len(); i += 2) begin
            text = hex.substr(i, i + 1);
            d = text.atohex();
            scratch.push_back(d[7:0]);
          end
          inject_port.push_back(a);
          inject_at.push_back(at);
          inject_record.push_back(make_record(-1, no_sfd, at));
          inject_sent.push_back(0);
        end else begin
          report($sformatf("switch.txt line not understood: %s", line));
        end
      end
      $fclose(handle);
    end

    log_handle = $fopen({directory, "/receive.log"}, "w");
    if (log_handle == 0) report("receive.log cannot be written");
  end

  // SWITCHING
  int tx_frames [8];
  int queued_receiver [$];                    // records waiting for the receivers, in order
  int queued_record [$];
  int held_record [$];                        // reordered frames and copies, sent after a later frame
  int held_port [$];
  int held_after [$];

  initial for (int p = 0; p < 8; p++) tx_frames[p] = 0;

  function automatic void strip_vlan();
    logic [15:0] tpid;
    tpid = {scratch[12], scratch[13]};
    if (tpid != 16'h8100 && tpid != 16'h88A8) begin
      report($sformatf("strip_vlan: no VLAN tag (TPID %04x)", tpid));
      return;
    end
    for (int i = 0; i < 4; i++) scratch.delete(12);
    for (int i = 0; i < 4; i++) void'(scratch.pop_back());
    while (scratch.size() < 60) scratch.push_back(8'h00);
    append_fcs();
  endfunction

  function automatic void append_fcs();
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (scratch[i]) begin
      crc ^= {24'd0, scratch[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    crc = ~crc;
    for (int b = 0; b < 4; b++) scratch.push_back(crc[8*b +: 8]);
  endfunction

  // A frame that left transmit port `port`, preamble and SFD already taken off
  function automatic void switch_frame(int port);
    int  frame, id, error_byte, receiver;
    logic dropped, held;
    int  copies [$];

    frame = tx_frames[port];
    tx_frames[port] = frame + 1;
    receiver = route[port];
    if (receiver < 0) return;
    error_byte = -1;
    dropped = 1'b0;
    held = 1'b0;
    for (int a = 0; a < action_kind.size(); a++) begin
      if (action_port[a] != port || action_frame[a] != frame) continue;
      action_used[a] = action_used[a] + 1;
      case (action_kind[a])
        "drop":       dropped = 1'b1;
        "fcs":        scratch[scratch.size() - 1] ^= 8'h80;
        "rx_er":      error_byte = action_argument[a];
        "truncate":   while (scratch.size() > action_argument[a]) void'(scratch.pop_back());
        "strip_vlan": strip_vlan();
        "reorder":    held = 1'b1;
        "duplicate":  copies.push_back(action_argument[a]);
        default:      report({"unknown action ", action_kind[a]});
      endcase
    end
    id = make_record(error_byte, 0, cycle + delay[port]);
    if (held) begin
      foreach (action_kind[a])
        if (action_kind[a] == "reorder" && action_port[a] == port && action_frame[a] == frame) begin
          held_record.push_back(id);
          held_port.push_back(port);
          held_after.push_back(action_argument[a]);
        end
    end else if (!dropped) begin
      queued_receiver.push_back(receiver);
      queued_record.push_back(id);
    end
    foreach (copies[i]) begin
      held_record.push_back(id);
      held_port.push_back(port);
      held_after.push_back(copies[i]);
    end

    // Frames held for this one follow it
    for (int h = 0; h < held_record.size(); h++)
      if (held_port[h] == port && held_after[h] == frame) begin
        record_ready[held_record[h]] = cycle + delay[port];
        queued_receiver.push_back(receiver);
        queued_record.push_back(held_record[h]);
        held_record.delete(h);
        held_port.delete(h);
        held_after.delete(h);
        h--;
      end
  endfunction

  // TRANSMIT CAPTURE
  logic [7:0] capture [8][MAX_BYTES];
  int         capture_length [8];
  logic       tx_in_frame [8];

  for (genvar p = 0; p < 8; p++) begin : g_capture
    logic       rise_ctl;
    logic [3:0] rise_nibble;

    initial begin
      tx_in_frame[p] = 1'b0;
      capture_length[p] = 0;
    end

    always @(posedge txc[p]) begin
      rise_ctl = tx_ctl[p];
      rise_nibble = txd[p];
    end

    always @(negedge txc[p]) begin
      if (rise_ctl === 1'b1) begin
        if (!tx_in_frame[p]) begin
          tx_in_frame[p] = 1'b1;
          capture_length[p] = 0;
        end
        if (capture_length[p] < MAX_BYTES) capture[p][capture_length[p]] = {txd[p], rise_nibble};
        capture_length[p] = capture_length[p] + 1;
      end else if (tx_in_frame[p]) begin
        tx_in_frame[p] = 1'b0;
        if (capture_length[p] > 8 && capture_length[p] <= MAX_BYTES) begin
          scratch.delete();
          for (int i = 8; i < capture_length[p]; i++) scratch.push_back(capture[p][i]);
          switch_frame(p);
        end
      end
    end
  end

  // PHY MODELS
  // Each receiver has its own clock, -100 to +100 ppm from port 0 to 7, at its own phase.
  // Edges are placed from their count rather than by a repeated delay, which would round
  // away the offset. RXD and RX_CTL change a quarter period before each edge, as a PHY
  // with its internal RX delay delivers them.
  int phy_entry [8];
  int wire_bytes [8];                         // entries still to send on each receiver
  int sent_receiver [$];                      // records on the wires, in order
  int sent_record [$];

  function automatic logic paused(int receiver);
    foreach (pause_port[i])
      if (pause_port[i] == receiver && longint'(cycle) >= pause_from[i] && longint'(cycle) < pause_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Next record queued for a receiver, -1 for none
  function automatic int queued_index(int receiver);
    foreach (queued_receiver[i]) if (queued_receiver[i] == receiver) return i;
    return -1;
  endfunction

  for (genvar r = 0; r < 8; r++) begin : g_phy
    localparam real PPM = (r - 3.5) * 28.57;
    realtime half, phase, lead;
    int      on_wire [$];
    int      frames_sent = 0;

    function automatic void load_record(int id);
      int first = preamble[r] + (r == plant_port && plant_kind == "preamble" ? 1 : 0);
      for (int i = 0; i < first; i++) on_wire.push_back(DV | 8'h55);
      on_wire.push_back(DV | (record_no_sfd[id] || (r == plant_port && plant_kind == "sfd" && frames_sent == 0)
                              ? 8'h5D : 8'hD5));
      for (int i = 0; i < record_length[id]; i++) begin
        int value = DV | pool[record_offset[id] + i];
        if (i == record_error[id] && !(r == plant_port && plant_kind == "er")) value |= ER;
        if (i == 0 && r == plant_port && plant_kind == "byte" && frames_sent == 0) value ^= 1;
        on_wire.push_back(value);
      end
      for (int i = 0; i < gap[r] - (r == plant_port && plant_kind == "gap" ? 1 : 0); i++) on_wire.push_back(0);
      sent_receiver.push_back(r);
      sent_record.push_back(id);
      frames_sent++;
    endfunction

    function automatic int next_entry();
      int index;
      if (on_wire.size() == 0 && active) begin
        for (int i = 0; i < carrier_port.size() && on_wire.size() == 0; i++)
          if (carrier_port[i] == r && !carrier_sent[i] && carrier_at[i] <= longint'(cycle)) begin
            carrier_sent[i] = 1;
            on_wire.push_back((r == plant_port && plant_kind == "carrier" ? 0 : ER) | 8'h0E);
          end
        for (int i = 0; i < inject_port.size() && on_wire.size() == 0 && !paused(r); i++)
          if (inject_port[i] == r && !inject_sent[i] && inject_at[i] <= longint'(cycle)) begin
            inject_sent[i] = 1;
            load_record(inject_record[i]);
          end
        index = queued_index(r);
        if (on_wire.size() == 0 && index >= 0 && !paused(r) && record_ready[queued_record[index]] <= longint'(cycle)) begin
          load_record(queued_record[index]);
          queued_receiver.delete(index);
          queued_record.delete(index);
        end
      end
      wire_bytes[r] = on_wire.size();
      return on_wire.size() > 0 ? on_wire.pop_front() : 0;
    endfunction

    initial begin
      longint edges = 0;
      half = 4.0 * (1.0 + PPM * 1.0e-6);
      phase = 1.7 * r;
      rxc[r] = 1'b0;
      rx_ctl[r] = 1'b0;
      rxd[r] = 4'h0;
      phy_entry[r] = 0;
      wire_bytes[r] = 0;
      #0.001;
      if (plant_port == r && plant_kind == "ppm") half = 4.0 * (1.0 + (PPM + 150.0) * 1.0e-6);
      lead = half / 2.0;
      if (plant_port == r && plant_kind == "skew") lead = half / 2.0 - 0.9;
      #(phase);
      forever begin
        #(phase + edges * half + half - lead - $realtime);
        if (!rxc[r]) begin
          phy_entry[r] = next_entry();
          rxd[r] = 4'(phy_entry[r]);
          rx_ctl[r] = (phy_entry[r] & DV) != 0;
        end else begin
          rxd[r] = 4'(phy_entry[r] >> 4);
          rx_ctl[r] = ((phy_entry[r] & DV) != 0) ^ ((phy_entry[r] & ER) != 0);
        end
        edges++;
        #(phase + edges * half - $realtime);
        rxc[r] = ~rxc[r];
      end
    end
  end

  // RECEIVE PIN CHECKS AND THE LOG
  // Each receiver's pins are decoded as the receive MAC sees them: RX_DV on the rising
  // edge, RX_DV xor RX_ER on the falling edge, preamble bytes skipped up to the SFD.
  logic rx_in_frame [8];

  for (genvar r = 0; r < 8; r++) begin : g_decode
    localparam real PPM = (r - 3.5) * 28.57;
    logic        rise_dv;
    logic [3:0]  rise_nibble;
    logic [63:0] rise_cycle, frame_cycle;
    realtime     last_change, last_edge, first_rise, last_rise;
    longint      rises;
    int          idle_bytes, preamble_bytes, length, state;   // state 0 preamble, 1 data, 2 no SFD
    logic        error_seen, seen_frame;
    logic [7:0]  bytes [MAX_BYTES];

    initial begin
      rx_in_frame[r] = 1'b0;
      seen_frame = 1'b0;
      idle_bytes = 0;
      rises = 0;
      last_change = 0.0;
      last_edge = 0.0;
    end

    always @(rxd[r] or rx_ctl[r]) begin
      if (active && $realtime - last_edge < MARGIN)
        report($sformatf("port %0d: RXD or RX_CTL changed %.3f ns after an RXC edge", r, $realtime - last_edge));
      last_change = $realtime;
    end

    always @(posedge rxc[r]) begin
      if (active && $realtime - last_change < MARGIN)
        report($sformatf("port %0d: RXD or RX_CTL changed %.3f ns before an RXC edge", r, $realtime - last_change));
      last_edge = $realtime;
      if (rises == 0) first_rise = $realtime;
      last_rise = $realtime;
      rises++;
      rise_dv = rx_ctl[r];
      rise_nibble = rxd[r];
      rise_cycle = cycle;
      if ((^{rx_ctl[r], rxd[r]}) === 1'bx) report($sformatf("port %0d: unknown RX_CTL or RXD", r));
    end

    always @(negedge rxc[r]) begin
      logic [7:0] value;
      logic       error_bit;

      if (active && $realtime - last_change < MARGIN)
        report($sformatf("port %0d: RXD or RX_CTL changed %.3f ns before an RXC edge", r, $realtime - last_change));
      last_edge = $realtime;
      value = {rxd[r], rise_nibble};
      error_bit = rx_ctl[r] ^ rise_dv;

      if (rise_dv) begin
        if (!rx_in_frame[r]) begin
          rx_in_frame[r] = 1'b1;
          if (seen_frame && idle_bytes < gap[r])
            report($sformatf("port %0d: gap of %0d bytes, at least %0d set", r, idle_bytes, gap[r]));
          state = 0;
          preamble_bytes = 0;
          length = 0;
          error_seen = 1'b0;
        end
        if (error_bit) error_seen = 1'b1;
        if (state == 0) begin
          if (value == 8'h55) preamble_bytes++;
          else if (value == 8'hD5) state = 1;
          else begin
            state = 2;
            frame_cycle = rise_cycle;
          end
        end else if (state == 1) begin
          if (length == 0) frame_cycle = rise_cycle;
          if (length < MAX_BYTES) bytes[length] = value;
          length++;
        end
      end else begin
        if (rx_in_frame[r]) begin
          rx_in_frame[r] = 1'b0;
          seen_frame = 1'b1;
          idle_bytes = 0;
          end_of_frame();
        end
        idle_bytes++;
        if (error_bit) carriers_seen[r] = carriers_seen[r] + 1;
      end
    end

    task automatic end_of_frame();
      string hex, flags;
      int    id, base;

      if (state == 0) frame_cycle = rise_cycle;
      hex = "";
      if (state == 1) for (int i = 0; i < length && i < MAX_BYTES; i++) hex = {hex, $sformatf("%02x", bytes[i])};
      if (hex == "") hex = "-";
      flags = error_seen ? "er" : "-";
      if (log_handle != 0)
        $fdisplay(log_handle, "%0d %0d %s %s", r, longint'(frame_cycle) + RX_CYCLE_OFFSET, flags, hex);

      // Against the record the PHY sent
      id = -1;
      foreach (sent_receiver[i])
        if (id < 0 && sent_receiver[i] == r) begin
          id = sent_record[i];
          sent_receiver.delete(i);
          sent_record.delete(i);
          break;
        end
      if (id < 0) begin
        report($sformatf("port %0d: frame on the receive pins that the switch did not send", r));
        return;
      end
      base = record_offset[id];
      if (preamble_bytes != preamble[r])
        report($sformatf("port %0d: preamble of %0d bytes, %0d set", r, preamble_bytes, preamble[r]));
      if (state == 2 && record_no_sfd[id] == 0) report($sformatf("port %0d: SFD missing", r));
      if (state != 2 && record_no_sfd[id] != 0) report($sformatf("port %0d: SFD present where it was left out", r));
      if (error_seen && record_error[id] < 0) report($sformatf("port %0d: RX_ER seen on a frame without it", r));
      if (!error_seen && record_error[id] >= 0) report($sformatf("port %0d: RX_ER missing", r));
      if (state == 1) begin
        if (length != record_length[id])
          report($sformatf("port %0d: %0d bytes on the pins, %0d sent", r, length, record_length[id]));
        for (int i = 0; i < length && i < record_length[id]; i++)
          if (bytes[i] != pool[base + i]) begin
            report($sformatf("port %0d: byte %0d on the pins is %02x, %02x sent", r, i, bytes[i], pool[base + i]));
            break;
          end
        if (longint'(frame_cycle) < record_ready[id])
          report($sformatf("port %0d: frame on the pins in cycle %0d, before it was ready (%0d)", r,
                           frame_cycle, record_ready[id]));
      end
    endtask

    // Clock rate from the first to the last rising edge
    always @(posedge closing) begin
      real measured;
      if (rises < 1000) report($sformatf("port %0d: only %0d RXC edges", r, rises));
      else begin
        measured = ((last_rise - first_rise) / real'(rises - 1) / 8.0 - 1.0) * 1.0e6;
        $display("switch port %0d: RXC %.2f ppm (set %.2f), %0d carrier events", r, measured, PPM, carriers_seen[r]);
        if (measured > PPM + 0.5 || measured < PPM - 0.5 || PPM > 100.0 || PPM < -100.0)
          report($sformatf("port %0d: RXC runs at %.2f ppm, set %.2f", r, measured, PPM));
      end
    end
  end

  // CLOSING CHECKS
  int carriers_sent [8];

  always @(posedge closing) begin
    #1;
    foreach (action_kind[a])
      if (action_used[a] != 1)
        report($sformatf("action %s of port %0d frame %0d applied %0d times", action_kind[a], action_port[a],
                         action_frame[a], action_used[a]));
    foreach (inject_sent[i])
      if (!inject_sent[i]) report($sformatf("frame injected at %0d into port %0d never sent", inject_at[i], inject_port[i]));
    for (int p = 0; p < 8; p++) carriers_sent[p] = 0;
    foreach (carrier_sent[i])
      if (!carrier_sent[i]) report($sformatf("false carrier at %0d on port %0d never sent", carrier_at[i], carrier_port[i]));
      else carriers_sent[carrier_port[i]] = carriers_sent[carrier_port[i]] + 1;
    for (int p = 0; p < 8; p++)
      if (carriers_seen[p] != carriers_sent[p])
        report($sformatf("port %0d: %0d false carrier events on the pins, %0d sent", p, carriers_seen[p], carriers_sent[p]));
    foreach (held_record[h])
      report($sformatf("frame of port %0d held for frame %0d never sent", held_port[h], held_after[h]));
    if (log_handle != 0) $fclose(log_handle);
    log_handle = 0;
  end

  // Quiet when no frame is queued, on a wire or in the capture
  always @(posedge rxc[0]) begin
    logic busy;
    busy = 1'b0;
    for (int p = 0; p < 8; p++)
      busy |= wire_bytes[p] > 0 || rx_in_frame[p] || tx_in_frame[p];
    busy |= queued_receiver.size() > 0;
    foreach (inject_sent[i]) busy |= !inject_sent[i];
    foreach (carrier_sent[i]) busy |= !carrier_sent[i];
    idle <= !busy && held_record.size() == 0;
  end
endmodule
