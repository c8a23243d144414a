// Receive path, ARP, ICMP echo and register protocol
module packet_engine
  import host_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  station_mac,
  input  logic [31:0]  station_ip,

  // received bytes and end markers from the MAC
  input  logic [8:0]   rx_data,
  input  logic         rx_empty,
  output logic         rx_pop,

  // frame builder, client 0
  output logic         tx_req,
  input  logic         tx_grant,
  input  logic         tx_done,
  output logic [1:0]   tx_kind,
  output logic [47:0]  tx_mac,
  output logic [31:0]  tx_ip,
  output logic [47:0]  tx_arp_mac,
  output logic [31:0]  tx_arp_ip,
  output logic [15:0]  tx_src_port,
  output logic [15:0]  tx_dst_port,
  output logic [10:0]  tx_length,
  output logic         tx_valid,
  output logic [7:0]   tx_data,

  input  logic         core_ready,
  input  logic         capture_running,

  // register bus
  output logic         bus_req,
  output logic         bus_we,
  output logic [31:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  output logic         bus_continued,
  input  logic         bus_ack,
  input  logic         bus_ok,
  input  logic [31:0]  bus_rdata,

  // current session and event destination
  output logic         session_open,
  output logic [47:0]  session_mac,
  output logic [31:0]  session_ip
);

  localparam logic [1:0] KIND_ARP  = 2'd0;
  localparam logic [1:0] KIND_ICMP = 2'd1;
  localparam logic [1:0] KIND_UDP  = 2'd2;

  typedef enum logic [3:0] {
    RECEIVE, CHECK, DECIDE, PREPARE, REQUEST, VALIDATE, VERDICT, ADDRESS, FETCH, ACCESS, ACCEPT, SEND, STREAM, FINISH, SKIP, RESTART
  } state_t;

  state_t      state;

  // received frame
  logic [11:0] index;
  logic        too_long;
  logic [16:0] ip_sum, l4_sum;
  logic [3:0]  step;

  // header fields kept as they pass, one shift register per group of bytes
  logic [47:0] src_mac;
  logic [15:0] ip_length;
  logic [79:0] middle;
  logic [15:0] src_port;
  logic [31:0] transport;
  logic [111:0] request;

  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip, src_ip;
  logic [15:0] udp_length, udp_check;
  logic [7:0]  protocol;

  assign arp_sender_mac = middle[79:32];
  assign protocol       = middle[71:64];
  assign src_ip         = middle[47:16];
  assign arp_sender_ip  = middle[31:0];
  assign udp_length     = transport[31:16];
  assign udp_check      = transport[15:0];

  // register request fields
  logic [7:0]  opcode, count;
  logic [31:0] request_session, request_sequence, address;

  assign opcode           = request[111:104];
  assign count            = request[103:96];
  assign request_session  = request[95:64];
  assign request_sequence = request[63:32];
  assign address          = request[31:0];

  // byte checks, cleared between frames
  logic        to_station, to_broadcast;
  logic        arp_miss, ip_miss, icmp_miss, udp_miss;
  logic [7:0]  station_mac_byte, station_ip_byte;

  // checks on the whole frame
  logic arp_ok, ip_ok, icmp_ok, udp_ok;
  logic fcs_good, frame_good, arp_good, ip_good, icmp_good, udp_good;
  logic [11:0] l4_end, l4_end_before;
  logic        l4_open, l4_match;
  logic [2:0]  l4_tail;
  logic [15:0] ip_addend, l4_addend, l4_pseudo, ip_addend_held, l4_addend_held, l4_pseudo_held;

  // sum the checksummed words one cycle behind the byte
  logic [7:0]  sum_byte;
  logic        sum_odd, sum_ip, sum_l4, udp_seen;
  logic        capture;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_byte <= '0;
      capture  <= 1'b0;
      sum_odd  <= 1'b0;
      sum_ip   <= 1'b0;
      sum_l4   <= 1'b0;
      udp_seen <= 1'b0;
    end else begin
      sum_byte <= rx_data[7:0];
      capture  <= rx_pop && !rx_data[8] && below(32'(index), 58);
      sum_odd  <= index[0];
      sum_ip   <= rx_pop && !rx_data[8] && !below(32'(index), 14) && below(32'(index), 34);
      // The addresses of a UDP frame are summed as they pass, for its pseudo header. A
      // destination other than the station's drops the frame anyway.
      sum_l4   <= rx_pop && !rx_data[8] && ((!below(32'(index), 34) && l4_open && !l4_match) ||
                                            (udp_seen && !below(32'(index), 26) && below(32'(index), 34)));
      if (rx_pop && !rx_data[8] && index == 12'd23) udp_seen <= rx_data[7:0] == 8'd17;
    end

  // Keep the low three index bits as a one-hot lane that steps with the index, so that the
  // station MAC byte is picked by an AND-OR of flip-flops and not from the index count.
  logic [7:0] mac_lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                           mac_lane <= 8'd1;
    else if (state == RESTART)                            mac_lane <= 8'd1;
    else if (state == RECEIVE && !rx_empty && !rx_data[8] && !index[11]) mac_lane <= {mac_lane[6:0], mac_lane[7]};

  // Look up the expected bytes and the field windows from the index as the byte is
  // taken, so that they arrive in the register stage of the byte itself.
  always_ff @(posedge clk) begin
    station_mac_byte <= ({8{mac_lane[0]}} & station_mac[47:40]) |
                        ({8{mac_lane[1]}} & station_mac[39:32]) |
                        ({8{mac_lane[2]}} & station_mac[31:24]) |
                        ({8{mac_lane[3]}} & station_mac[23:16]) |
                        ({8{mac_lane[4]}} & station_mac[15:8]) |
                        ({8{|mac_lane[7:5]}} & station_mac[7:0]);
    // the address bytes sit at 30 to 33 and 38 to 41, so the low index bits pick the same byte
    case (index[1:0])
      2'd2:    station_ip_byte <= station_ip[31:24];
      2'd3:    station_ip_byte <= station_ip[23:16];
      2'd0:    station_ip_byte <= station_ip[15:8];
      default: station_ip_byte <= station_ip[7:0];
    endcase
  end

  function automatic logic between(input logic [5:0] position, input int first, input int after);
    return !below(32'(position), first) && below(32'(position), after);
  endfunction

  // Expected header bytes and field windows by position. The ARP, ICMP and UDP request
  // checks fall on different bytes, so they share one table, and the IP header has its
  // own. Each bit is shifted out of a constant column by the index, so that it maps to
  // a plain function of the six index bits. A case would draw a sync reset out of the
  // defaults, and an indexed table would become a block RAM.
  typedef struct packed {
    logic [7:0] arp_byte, ip_byte, ip_mask;
    logic       ip_checked;
    logic       in_mac_dst, in_mac_src, in_arp, in_length, in_middle, in_ip_dst, in_icmp, in_udp;
    logic       in_arp_ip, in_request;
  } position_t;

  function automatic position_t position_of(input logic [5:0] place);
    position_t entry;
    entry = '0;
    case (place)
      6'd12, 6'd16, 6'd34: entry.arp_byte = 8'h08;
      6'd13, 6'd18:        entry.arp_byte = 8'h06;
      6'd15, 6'd21:        entry.arp_byte = 8'h01;
      6'd19:               entry.arp_byte = 8'h04;
      6'd36:               entry.arp_byte = REG_UDP_PORT[15:8];
      6'd37:               entry.arp_byte = REG_UDP_PORT[7:0];
      6'd42:               entry.arp_byte = REQUEST_MAGIC[15:8];
      6'd43:               entry.arp_byte = REQUEST_MAGIC[7:0];
      default: ;
    endcase

    entry.ip_mask    = 8'hFF;
    entry.ip_checked = 1'b1;
    case (place)
      6'd12:        entry.ip_byte = 8'h08;
      6'd14:        entry.ip_byte = 8'h45;
      6'd20:        entry.ip_mask = 8'h3F;
      6'd13, 6'd21: ;
      default:      entry.ip_checked = 1'b0;
    endcase

    entry.in_mac_dst = between(place, 0, 6);
    entry.in_mac_src = between(place, 6, 12);
    entry.in_arp     = between(place, 12, 22);
    entry.in_length  = between(place, 16, 18);
    entry.in_middle  = between(place, 22, 32);
    entry.in_ip_dst  = between(place, 30, 34);
    entry.in_icmp    = between(place, 34, 36);
    entry.in_udp     = between(place, 36, 38) || between(place, 42, 44);
    entry.in_arp_ip  = between(place, 38, 42);
    entry.in_request = between(place, 44, 64);
    return entry;
  endfunction

  localparam int POSITION_BITS = $bits(position_t);

  function automatic logic [POSITION_BITS-1:0][63:0] position_columns();
    position_t entry;
    for (int i = 0; i < 64; i++) begin
      entry = position_of(6'(i));
      for (int b = 0; b < POSITION_BITS; b++) position_columns[b][i] = entry[b];
    end
  endfunction

  localparam logic [POSITION_BITS-1:0][63:0] POSITION_COLUMNS = position_columns();

  position_t  position;
  logic [7:0] arp_byte, ip_byte, ip_mask;
  logic       ip_checked;
  logic       in_mac_dst, in_mac_src, in_arp, in_length, in_middle, in_ip_dst, in_icmp, in_udp;
  logic       in_arp_ip, in_request;

  always_ff @(posedge clk)
    for (int b = 0; b < POSITION_BITS; b++) position[b] <= 1'(POSITION_COLUMNS[b] >> index[5:0]);

  assign arp_byte   = position.arp_byte;
  assign ip_byte    = position.ip_byte;
  assign ip_mask    = position.ip_mask;
  assign ip_checked = position.ip_checked;
  assign in_mac_dst = position.in_mac_dst;
  assign in_mac_src = position.in_mac_src;
  assign in_arp     = position.in_arp;
  assign in_length  = position.in_length;
  assign in_middle  = position.in_middle;
  assign in_ip_dst  = position.in_ip_dst;
  assign in_icmp    = position.in_icmp;
  assign in_udp     = position.in_udp;
  assign in_arp_ip  = position.in_arp_ip;
  assign in_request = position.in_request;

  // Check each header byte against its expected value as it arrives, sort the results by
  // field a cycle later and fold them into the frame flags a cycle after that. The last
  // byte is checked long before the flags are read in the check steps or cleared for the
  // next frame.
  logic station_mismatch, broadcast_mismatch, arp_mismatch, ip_mismatch, icmp_mismatch, udp_mismatch;
  logic mac_equal, ones_equal, arp_equal, ip_address_equal, ip_equal;
  logic checked, in_mac_dst_checked, in_arp_checked, in_arp_ip_checked, ip_checked_checked;
  logic in_ip_dst_checked, in_icmp_checked, in_udp_checked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mac_equal          <= 1'b0;
      ones_equal         <= 1'b0;
      arp_equal          <= 1'b0;
      ip_address_equal   <= 1'b0;
      ip_equal           <= 1'b0;
      checked            <= 1'b0;
      in_mac_dst_checked <= 1'b0;
      in_arp_checked     <= 1'b0;
      in_arp_ip_checked  <= 1'b0;
      ip_checked_checked <= 1'b0;
      in_ip_dst_checked  <= 1'b0;
      in_icmp_checked    <= 1'b0;
      in_udp_checked     <= 1'b0;
      station_mismatch   <= 1'b0;
      broadcast_mismatch <= 1'b0;
      arp_mismatch       <= 1'b0;
      ip_mismatch        <= 1'b0;
      icmp_mismatch      <= 1'b0;
      udp_mismatch       <= 1'b0;
    end else begin
      mac_equal          <= sum_byte == station_mac_byte;
      ones_equal         <= sum_byte == 8'hFF;
      arp_equal          <= sum_byte == arp_byte;
      ip_address_equal   <= sum_byte == station_ip_byte;
      ip_equal           <= (sum_byte & ip_mask) == ip_byte;
      checked            <= capture;
      in_mac_dst_checked <= in_mac_dst;
      in_arp_checked     <= in_arp;
      in_arp_ip_checked  <= in_arp_ip;
      ip_checked_checked <= ip_checked;
      in_ip_dst_checked  <= in_ip_dst;
      in_icmp_checked    <= in_icmp;
      in_udp_checked     <= in_udp;

      station_mismatch   <= checked && in_mac_dst_checked && !mac_equal;
      broadcast_mismatch <= checked && in_mac_dst_checked && !ones_equal;
      arp_mismatch       <= checked && ((in_arp_checked && !arp_equal) || (in_arp_ip_checked && !ip_address_equal));
      ip_mismatch        <= checked && ((ip_checked_checked && !ip_equal) || (in_ip_dst_checked && !ip_address_equal));
      icmp_mismatch      <= checked && in_icmp_checked && !arp_equal;
      udp_mismatch       <= checked && in_udp_checked && !arp_equal;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      to_station   <= 1'b1;
      to_broadcast <= 1'b1;
      arp_miss     <= 1'b0;
      ip_miss      <= 1'b0;
      icmp_miss    <= 1'b0;
      udp_miss     <= 1'b0;
    end else if (state == RESTART) begin
      to_station   <= 1'b1;
      to_broadcast <= 1'b1;
      arp_miss     <= 1'b0;
      ip_miss      <= 1'b0;
      icmp_miss    <= 1'b0;
      udp_miss     <= 1'b0;
    end else begin
      if (station_mismatch)   to_station   <= 1'b0;
      if (broadcast_mismatch) to_broadcast <= 1'b0;
      if (arp_mismatch)       arp_miss     <= 1'b1;
      if (ip_mismatch)        ip_miss      <= 1'b1;
      if (icmp_mismatch)      icmp_miss    <= 1'b1;
      if (udp_mismatch)       udp_miss     <= 1'b1;
    end

  // Track whether the index equals the transport end, a pop ahead, so that the end is a
  // flag where the byte is taken. The end is set at byte 20 and only looked for from
  // byte 34 on.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) l4_match <= 1'b0;
    else        l4_match <= (state == RECEIVE && !rx_empty && !rx_data[8] && !index[11]) ? index == l4_end_before
                                                                                           : index == l4_end;

  // keep the fields that the reply needs
  always_ff @(posedge clk)
    if (capture) begin
      if (in_mac_src) src_mac   <= {src_mac[39:0], sum_byte};
      if (in_length)  ip_length <= {ip_length[7:0], sum_byte};
      if (in_middle)  middle    <= {middle[71:0], sum_byte};
      if (in_icmp)    src_port  <= {src_port[7:0], sum_byte};
      if (in_arp_ip)  transport <= {transport[23:0], sum_byte};
    end

  // The protocol byte and the lengths are in place long before the check, so decode
  // them ahead, the UDP length against the IP length in two steps.
  logic        protocol_udp, protocol_icmp, ip_length_ok, udp_length_ok, udp_long;
  logic [15:0] udp_expected;

  always_ff @(posedge clk) begin
    protocol_udp  <= protocol == 8'd17;
    protocol_icmp <= protocol == 8'd1;
    ip_length_ok  <= !below(32'(ip_length), 28) && below(32'(ip_length), 2034);
    udp_expected  <= ip_length - 16'd20;
    udp_length_ok <= udp_length == udp_expected;
    udp_long      <= !below(32'(udp_length), 24);
  end

  assign arp_ok   = !arp_miss;
  // The sums go on folding with nothing added once the pseudo header is in, so by step 10
  // of the check they hold their folded totals.
  assign ip_ok    = !ip_miss && ip_length_ok && l4_tail[2] && ip_sum[15:0] == 16'hFFFF;
  assign icmp_ok  = protocol_icmp && !icmp_miss && l4_sum[15:0] == 16'hFFFF;
  assign udp_ok   = protocol_udp && !udp_miss && udp_length_ok &&
                    (udp_check == 16'd0 || l4_sum[15:0] == 16'hFFFF);

  // Flag the check steps 5 and 6 of a UDP frame a step ahead, for the protocol and length
  // words of the pseudo header. The step count rises by one in every cycle of CHECK.
  logic [6:5] pseudo_at;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pseudo_at <= '0;
    else
      for (int k = 5; k <= 6; k++) pseudo_at[k] <= state == CHECK && protocol_udp && step == 4'(k - 1);

  always_comb begin
    ip_addend = '0;
    l4_addend = '0;
    if (sum_ip) ip_addend = sum_odd ? {8'd0, sum_byte} : {sum_byte, 8'd0};
    if (sum_l4) l4_addend = sum_odd ? {8'd0, sum_byte} : {sum_byte, 8'd0};
    l4_pseudo = ({16{pseudo_at[5]}} & 16'd17) |
                ({16{pseudo_at[6]}} & udp_length);
  end

  // protocol state
  logic [31:0] session_id, last_sequence;

  // The request fields and the protocol state stay put from the end of the frame until
  // the request is sorted, so compare them on every cycle and take the results in PREPARE.
  // A number is newer than another where it differs and their difference is below 2^31.
  logic request_bad, session_equal, session_ahead, sequence_equal, sequence_ahead;
  logic [31:0] session_difference, sequence_difference;

  // check the request in three register stages, which the twelve steps of CHECK leave time for
  logic        opcode_bad, opcode_write, opcode_open, length_write, length_plain;
  logic [15:0] write_length;

  always_ff @(posedge clk) begin
    opcode_bad     <= below(32'(opcode), 32'(OP_OPEN)) || !below(32'(opcode), 32'(OP_READ_REP) + 1) ||
                      (opcode == OP_OPEN && count != 8'd0);
    opcode_write   <= opcode == OP_WRITE;
    opcode_open    <= opcode == OP_OPEN;
    // the payload length check is made on the UDP length, eight bytes more
    write_length   <= 16'd28 + {6'd0, count, 2'b00};
    length_write   <= udp_length == write_length;
    length_plain   <= udp_length == 16'd24;
    request_bad    <= opcode_bad || !(opcode_write ? length_write : length_plain);
    session_equal  <= session_difference == 32'd0;
    session_ahead  <= !session_difference[31];
    sequence_equal <= sequence_difference == 32'd0;
    sequence_ahead <= !sequence_difference[31];
  end

  // subtract the numbers a cycle before the comparisons, which share the difference
  always_ff @(posedge clk) begin
    session_difference  <= request_session - session_id;
    sequence_difference <= request_sequence - last_sequence;
  end

  logic [7:0]  cache_opcode, cache_count;
  logic [31:0] cache_address;
  logic        cache_area;

  // response being sent
  logic [7:0]  reply_status;
  logic [31:0] reply_last;
  logic        reply_data, reply_area;
  logic [10:0] stream_count;
  logic        stream_end;
  logic        stream_icmp;

  // request execution
  logic [8:0]  word;
  logic        word_later;
  logic [2:0]  part;
  logic [31:0] write_word;
  logic        needs_core, needs_sdram, check_failed;
  logic        verdict_bad, verdict_busy;
  logic [31:0] word_address;
  logic [32:0] word_sum;
  logic        sort_open, sort_duplicate, sort_new;
  logic [7:0]  sort_status;
  logic        op_write, op_repeat;
  logic [3:0]  first_block, check_block;
  logic [3:0]  check_live;
  logic        check_good, check_core, check_sdram;
  logic [3:0]  request_block;
  logic [12:0] check_offset;
  logic        check_setting, check_defined;
  logic        check_overflow;
  block_parts_t check_parts, request_parts;
  logic        word_passed;
  logic [31:0] check_address;
  logic [12:0] check_low;
  logic        check_carry, check_wrapped;

  // reply bytes
  logic [7:0]  reply_byte, reply_held, reply_later, cache_held;
  logic        reply_from_cache;
  logic [7:0]  rx_stored;
  logic [31:0] cache_stored;
  logic [31:0] cache_rdata;
  logic [7:0]  rx_rdata;
  logic        rx_re;
  logic [10:0] rx_raddr;
  logic        cache_we, cache_re;
  logic [8:0]  cache_waddr, cache_raddr;

  // Decode the header position of the next stream cycle, so that the reply byte is a
  // plain AND-OR of registered selects. The selects are clear outside the stream.
  logic at_magic_high, at_magic_low, at_opcode, at_status, at_request, at_last;
  logic stream_next;

  assign stream_next = state == STREAM && !stream_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      at_magic_high <= 1'b0;
      at_magic_low  <= 1'b0;
      at_opcode     <= 1'b0;
      at_status     <= 1'b0;
      at_request    <= 1'b0;
      at_last       <= 1'b0;
    end else begin
      at_magic_high <= state == SEND && tx_grant;
      at_magic_low  <= stream_next && stream_count == 11'd0;
      at_opcode     <= stream_next && stream_count == 11'd1;
      at_status     <= stream_next && stream_count == 11'd2;
      at_request    <= stream_next && stream_count[10:4] == 7'd0 && stream_count[3:0] >= 4'd3 &&
                       stream_count[3:0] != 4'd15;
      at_last       <= stream_next && ((stream_count[10:4] == 7'd0 && stream_count[3:0] == 4'd15) ||
                                       (stream_count[10:2] == 9'd4 && stream_count[1:0] != 2'd3));
    end

  // A refusal names the open session, every other reply the last sequence, which an
  // accepted request has already moved on. Neither changes until the reply is sent, so
  // the choice is registered, and shifted out from its top byte in reply bytes 16 to 19.
  always_ff @(posedge clk)
    if (at_last) reply_last <= {reply_last[23:0], 8'd0};
    else         reply_last <= (reply_status == ST_SESSION) ? (session_open ? session_id : 32'd0) : last_sequence;

  // the request top byte carries the opcode in byte 2 and the other fields in bytes 4 to 15
  assign reply_byte = ({8{at_magic_high}} & REQUEST_MAGIC[15:8]) |
                      ({8{at_magic_low}}  & REQUEST_MAGIC[7:0]) |
                      ({8{at_opcode}}     & 8'h80) |
                      ({8{at_opcode || at_request}} & request[111:104]) |
                      ({8{at_status}}     & reply_status) |
                      ({8{at_last}}       & reply_last[31:24]);

  // pick the read data byte beside the header byte, and choose between them a cycle later
  logic [7:0] cache_byte;

  always_comb
    case (stream_count[1:0])
      2'd0: cache_byte = cache_stored[31:24];
      2'd1: cache_byte = cache_stored[23:16];
      2'd2: cache_byte = cache_stored[15:8];
      default: cache_byte = cache_stored[7:0];
    endcase

  // Shift the request in as it arrives, and again while the reply goes out, so that its top
  // byte carries each request field in turn. A duplicate takes the opcode, count and address
  // of the cached request in place of its own, which nothing reads once it is sorted.
  logic answer_cached;

  assign answer_cached = state == REQUEST && sort_duplicate;

  always_ff @(posedge clk)
    if ((capture && in_request) || at_opcode || at_status || at_request)
      request <= {request[103:0], sum_byte};
    else if (answer_cached) begin
      request[111:96] <= {cache_opcode, cache_count};
      request[31:0]   <= cache_address;
    end

  // Address the reply from the received headers, which stay in place until the next frame.
  // The frame builder takes these fields at its grant.
  // The frame builder chooses between the ARP sender and the frame source by the kind.
  assign tx_mac      = src_mac;
  assign tx_ip       = src_ip;
  assign tx_arp_mac  = arp_sender_mac;
  assign tx_arp_ip   = arp_sender_ip;
  assign tx_src_port = (tx_kind == KIND_ICMP) ? transport[31:16] : REG_UDP_PORT;
  assign tx_dst_port = (tx_kind == KIND_ICMP) ? transport[15:0] : src_port;

  // The word count is steady for a cycle or more before every access, so its
  // comparison with the burst length is registered.
  logic word_last;

  always_ff @(posedge clk) word_last <= word == {1'b0, count};

  // The request address stays put from the end of the frame, so its block is decoded
  // in three register stages and taken in PREPARE.
  logic [4:0] request_middle;
  logic       request_high_zero, request_core, request_sdram;

  always_ff @(posedge clk) begin
    request_high_zero       <= address[31:13] == 19'd0;
    request_core            <= address[31:13] == 19'd8;
    request_sdram           <= address[31:26] == 6'd4;
    request_middle          <= address[12:8];
    request_parts.host      <= request_high_zero && request_middle < 5'd5;
    request_parts.page      <= request_middle[2:0];
    request_parts.mdio      <= request_high_zero && request_middle == 5'd5;
    request_parts.core      <= request_core;
    request_parts.sdram     <= request_sdram;
    request_block           <= block_from(request_parts);
  end

  // a repeated read stays on its one address
  assign word_sum     = {1'b0, address} + {22'd0, op_repeat ? 9'd0 : word, 2'b00};
  assign word_address = word_sum[31:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= RECEIVE;
      index          <= '0;
      too_long       <= 1'b0;
      ip_sum         <= '0;
      l4_sum         <= '0;
      step           <= '0;
      l4_end         <= '0;
      l4_end_before  <= '0;
      l4_open        <= 1'b1;
      l4_tail        <= '0;
      fcs_good       <= 1'b0;
      frame_good     <= 1'b0;
      arp_good       <= 1'b0;
      ip_good        <= 1'b0;
      icmp_good      <= 1'b0;
      udp_good       <= 1'b0;
      ip_addend_held <= '0;
      l4_addend_held <= '0;
      l4_pseudo_held <= '0;
      session_open   <= 1'b0;
      session_id     <= '0;
      session_mac    <= '0;
      session_ip     <= '0;
      last_sequence  <= '0;
      cache_opcode   <= '0;
      cache_count    <= '0;
      cache_address  <= '0;
      cache_area     <= 1'b0;
      reply_status   <= '0;
      reply_data     <= 1'b0;
      reply_area     <= 1'b0;
      stream_count   <= '0;
      stream_end     <= 1'b0;
      stream_icmp    <= 1'b0;
      reply_held     <= '0;
      reply_later    <= '0;
      cache_held     <= '0;
      reply_from_cache <= 1'b0;
      word           <= '0;
      part           <= '0;
      write_word     <= '0;
      needs_core     <= 1'b0;
      needs_sdram    <= 1'b0;
      check_failed   <= 1'b0;
      verdict_bad    <= 1'b0;
      verdict_busy   <= 1'b0;
      sort_open      <= 1'b0;
      sort_duplicate <= 1'b0;
      sort_new       <= 1'b0;
      sort_status    <= ST_OK;
      op_write       <= 1'b0;
      op_repeat      <= 1'b0;
      first_block    <= '0;
      check_block    <= '0;
      check_live     <= '0;
      word_passed    <= 1'b0;
      check_address  <= '0;
      check_low      <= '0;
      check_carry    <= 1'b0;
      check_wrapped  <= 1'b0;
      check_good     <= 1'b0;
      check_parts    <= '0;
      check_offset   <= '0;
      check_setting  <= 1'b0;
      check_defined  <= 1'b0;
      check_overflow <= 1'b0;
      check_core     <= 1'b0;
      check_sdram    <= 1'b0;
      tx_req         <= 1'b0;
      tx_kind        <= KIND_ARP;
      tx_length      <= '0;
      tx_valid       <= 1'b0;
      tx_data        <= '0;
      bus_req        <= 1'b0;
      bus_we         <= 1'b0;
      bus_continued  <= 1'b0;
      word_later     <= 1'b0;
      bus_addr       <= '0;
      bus_wdata      <= '0;
    end else begin
      bus_req  <= 1'b0;
      tx_valid <= 1'b0;

      // Hold the frame bytes and the pseudo header apart and OR them at the adder. No
      // byte is summed in the check steps, so at most one of them is nonzero.
      ip_addend_held <= ip_addend;
      l4_addend_held <= l4_addend;
      l4_pseudo_held <= l4_pseudo;

      // add with the carry folded back in at once, so a 17-bit sum is enough
      if (state == RESTART) begin
        ip_sum <= '0;
        l4_sum <= '0;
      end else begin
        ip_sum <= 17'(ip_sum[15:0]) + 17'(ip_addend_held) + 17'(ip_sum[16]);
        l4_sum <= 17'(l4_sum[15:0]) + 17'(l4_addend_held | l4_pseudo_held) + 17'(l4_sum[16]);
      end

      case (state)
        // store the frame, capture its headers and sum its checksummed words
        RECEIVE:
          if (!rx_empty) begin
            if (rx_data[8]) begin
              step     <= '0;
              fcs_good <= rx_data[0];
              state    <= CHECK;
            end else begin
              // the length bytes reach the header registers two pops later
              if (index == 12'd20) begin
                l4_end        <= 12'd14 + ip_length[11:0];
                l4_end_before <= 12'd13 + ip_length[11:0];
              end

              // Mark the end of the transport bytes and count four bytes past it for the
              // FCS. Only an IP length from 28 to 2033 passes, and then the end lies
              // between bytes 42 and 2047, so it is looked for from byte 34 on.
              if (!l4_open || (!below(32'(index), 34) && l4_match)) begin
                l4_open <= 1'b0;
                if (!l4_tail[2]) l4_tail <= l4_tail + 1'b1;
              end
              if (index[11]) too_long <= 1'b1;
              else           index    <= index + 1'b1;
            end
          end

        // add the UDP pseudo header, fold the sums and settle the checks one register stage at a time
        CHECK: begin
          step <= step + 1'b1;
          case (step)
            4'd0: if (!fcs_good) state <= SKIP;
            4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9: ;
            // require the station's MAC for IP frames, broadcast is for ARP only
            4'd10: begin
              frame_good <= !too_long && index[11:6] != 6'd0;
              arp_good   <= arp_ok && (to_station || to_broadcast);
              ip_good    <= ip_ok && to_station;
              icmp_good  <= icmp_ok;
              udp_good   <= udp_ok && udp_long;
            end
            default: state <= (frame_good && (arp_good || ip_good)) ? DECIDE : SKIP;
          endcase
        end

        DECIDE: begin
          if (arp_good) begin
            tx_kind   <= KIND_ARP;
            tx_length <= '0;
            tx_req    <= 1'b1;
            state     <= SEND;
          end else if (ip_good && icmp_good) begin
            tx_kind       <= KIND_ICMP;
            tx_length     <= 11'(ip_length - 16'd28);
            stream_icmp   <= 1'b1;
            tx_req        <= 1'b1;
            state         <= SEND;
          end else if (ip_good && udp_good) begin
            tx_kind        <= KIND_UDP;
            stream_icmp    <= 1'b0;
            reply_data     <= 1'b0;
            state          <= PREPARE;
          end else begin
            state <= RESTART;
          end
        end

        // take the comparisons of the numbers ahead of the decision
        // Sort the request here and act on it in REQUEST, one flag per outcome. A request
        // of the open session that repeats the last sequence is a duplicate, an open one too.
        PREPARE: begin
          sort_open      <= !request_bad && opcode_open && (!session_open || (!session_equal && session_ahead));
          sort_duplicate <= !request_bad && session_open && session_equal && sequence_equal;
          sort_new       <= !request_bad && !opcode_open && session_open && session_equal && !sequence_equal &&
                            sequence_ahead;
          if (request_bad)
            sort_status <= ST_BAD_REQ;
          else if (opcode_open && (!session_open || (!session_equal && session_ahead)))
            sort_status <= ST_OK;
          else if (!(session_open && session_equal))
            sort_status <= ST_SESSION;
          else if (sequence_equal)
            sort_status <= ST_OK;
          else if (opcode_open)
            sort_status <= ST_SESSION;
          else if (!sequence_ahead)
            sort_status <= ST_STALE;
          else
            sort_status <= ST_OK;
          first_block  <= request_block;
          op_write     <= opcode == OP_WRITE;
          op_repeat    <= opcode == OP_READ_REP;
          state        <= REQUEST;
        end

        // act on the request: open, refusal, duplicate or new
        REQUEST: begin
          reply_status <= sort_status;
          state        <= SEND;
          if (sort_open) begin
            session_open   <= 1'b1;
            session_id     <= request_session;
            session_mac    <= src_mac;
            session_ip     <= src_ip;
            last_sequence  <= request_sequence;
            cache_opcode   <= opcode;
            cache_count    <= count;
            cache_address  <= address;
          end else if (sort_duplicate) begin
            // Answer a duplicate from the cache, to the duplicate's own source. The cached
            // session and sequence always equal the duplicate's, so they are not kept.
            reply_data     <= cache_opcode == OP_READ || cache_opcode == OP_READ_REP;
            reply_area     <= cache_area;
          end else if (sort_new) begin
            word         <= '0;
            part         <= '0;
            word_later   <= 1'b0;
            needs_core   <= 1'b0;
            needs_sdram  <= 1'b0;
            check_failed <= 1'b0;
            check_live   <= '0;
            word_passed  <= 1'b0;
            state        <= VALIDATE;
          end
        end

        // check every address of the burst before any of it runs, in five register stages
        VALIDATE: begin
          // the word count passes the burst length once, and the last check is four words later
          check_live     <= {check_live[2:0], !word_passed};
          if (word == {1'b0, count}) word_passed <= 1'b1;
          check_address  <= word_sum[31:0];
          check_carry    <= word_sum[32];
          check_parts    <= block_parts(check_address);
          check_offset   <= check_address[12:0];
          // look the settings index up a stage ahead of the address check
          check_setting  <= setting_mask(check_address[9:2]) != 32'd0;
          check_defined  <= check_setting;
          check_overflow <= check_carry;
          check_block    <= block_from(check_parts);
          check_low      <= check_offset;
          check_wrapped  <= check_overflow;
          check_good     <= address_valid(check_block, check_low, op_write, check_defined) &&
                            check_block == first_block && !check_wrapped;
          check_core     <= check_block == 4'd5 && (op_write || check_low[12:10] != 3'd0);
          check_sdram    <= check_block == 4'd6;
          if (check_live[3]) begin
            if (!check_good) check_failed <= 1'b1;
            if (check_core)  needs_core   <= 1'b1;
            if (check_sdram) needs_sdram  <= 1'b1;
          end

          // Take the verdict a cycle ahead with the last check folded in, to keep the
          // ready levels off the state decision. They are a host clock older for it.
          verdict_bad  <= check_failed || (check_live[3] && !check_good);
          verdict_busy <= ((needs_core || (check_live[3] && check_core)) && !core_ready) ||
                          ((needs_sdram || (check_live[3] && check_sdram)) && capture_running);
          word <= word + 1'b1;
          if (check_live == 4'b1000) begin
            word  <= '0;
            state <= VERDICT;
          end
        end

        VERDICT: begin
          state <= op_write ? FETCH : ADDRESS;
          if (verdict_bad) begin
            reply_status <= ST_BAD_ADDR;
            state        <= SEND;
          end else if (verdict_busy) begin
            reply_status <= ST_NOT_READY;
            state        <= SEND;
          end
        end

        // gather one write word from the stored frame
        FETCH: begin
          part <= part + 1'b1;
          if (part[2] || part[1:0] == 2'd3) write_word <= {write_word[23:0], rx_stored};
          if (part == 3'd6) state <= ADDRESS;
        end

        // a write word after the first is part of a burst that the register bus has accepted
        ADDRESS: begin
          bus_req   <= 1'b1;
          bus_we    <= op_write;
          bus_continued <= op_write && word_later;
          bus_addr  <= word_address;
          bus_wdata <= op_write ? write_word : '0;
          state     <= ACCESS;
        end

        // Step the word count on every answer, to keep the outcome off its enables. Nothing
        // reads the count after the last or a refused word.
        ACCESS:
          if (bus_ack) begin
            word       <= word + 1'b1;
            word_later <= 1'b1;
            part       <= '0;
            if (!bus_ok) begin
              reply_status <= ST_NOT_READY;
              state        <= SEND;
            end else if (word_last) begin
              state <= ACCEPT;
            end else begin
              state <= op_write ? FETCH : ADDRESS;
            end
          end

        // the executed request becomes the cached response
        ACCEPT: begin
          last_sequence  <= request_sequence;
          reply_data     <= !op_write;
          reply_area     <= !cache_area;
          cache_area     <= !cache_area;
          cache_opcode   <= opcode;
          cache_count    <= count;
          cache_address  <= address;
          state          <= SEND;
        end

        SEND: begin
          if (!stream_icmp && tx_kind == KIND_UDP) begin
            tx_length     <= reply_data ? 11'd24 + {1'b0, count, 2'b00} : 11'd20;
          end
          tx_req <= 1'b1;
          if (tx_grant) begin
            tx_req       <= 1'b0;
            stream_count <= '0;
            stream_end   <= 1'b0;
            state        <= (tx_kind == KIND_ARP) ? FINISH : STREAM;
          end
        end

        // one payload byte per cycle, three cycles behind the frame store reads
        STREAM: begin
          reply_held       <= reply_byte;
          cache_held       <= cache_byte;
          reply_from_cache <= !below(32'(stream_count), 20);
          reply_later      <= reply_from_cache ? cache_held : reply_held;
          if (stream_count[10:1] != 10'd0) begin
            tx_valid <= 1'b1;
            tx_data  <= stream_icmp ? rx_stored : reply_later;
          end
          // end one byte after the payload length, which is never 2047
          stream_end <= stream_count == tx_length;
          if (stream_end) state <= FINISH;
          else            stream_count <= stream_count + 1'b1;
        end

        FINISH:
          if (tx_done) state <= RESTART;

        SKIP: state <= RESTART;

        RESTART: begin
          index    <= '0;
          too_long <= 1'b0;
          l4_open  <= 1'b1;
          l4_tail  <= '0;
          state    <= RECEIVE;
        end

        default: state <= RESTART;
      endcase
    end

  assign rx_pop = state == RECEIVE && !rx_empty;

  // Read the stored frame three cycles ahead of its use. The echo data starts at byte 42
  // and is read from the last cycle of SEND on.
  always_comb begin
    rx_raddr = 11'd43 + stream_count;
    if (state == SEND)  rx_raddr = 11'd42;
    if (state == FETCH) rx_raddr = 11'd58 + {word[7:0], part[1:0]};
  end

  assign rx_re = (state == FETCH && !part[2]) || state == STREAM || state == SEND;

  // Register the memory outputs twice before any logic uses them. The first register
  // is the output register of the block RAM, whose array output leaves it late.
  always_ff @(posedge clk) begin
    rx_stored    <= rx_rdata;
    cache_stored <= cache_rdata;
  end

  mem_sdp #(.WIDTH(8), .DEPTH(2048), .OUTPUT_REG(1'b1), .COLLISION_FREE(1'b1)) frame_store (
    .clk(clk), .we(rx_pop && !rx_data[8] && !index[11]), .waddr(index[10:0]), .wdata(rx_data[7:0]),
    .re(rx_re), .raddr(rx_raddr), .rdata(rx_rdata)
  );

  // response cache, two areas of 256 words so that a failed burst keeps the cached one
  assign cache_we    = state == ACCESS && bus_ack && bus_ok && !op_write;
  assign cache_waddr = {!cache_area, word[7:0]};
  assign cache_re    = state == STREAM && !below(32'(stream_count), 17) && stream_count[1:0] == 2'd1;
  assign cache_raddr = {reply_area, 8'(stream_count[10:2] - 9'd4)};

  mem_sdp #(.WIDTH(32), .DEPTH(512), .OUTPUT_REG(1'b1), .COLLISION_FREE(1'b1)) response_cache (
    .clk(clk), .we(cache_we), .waddr(cache_waddr), .wdata(bus_rdata),
    .re(cache_re), .raddr(cache_raddr), .rdata(cache_rdata)
  );

endmodule
