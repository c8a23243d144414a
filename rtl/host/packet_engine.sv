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
  logic [7:0]  header [58];
  logic [11:0] index;
  logic        too_long;
  logic [16:0] ip_sum, l4_sum;
  logic [3:0]  step;

  logic [47:0] dst_mac, src_mac;
  logic [15:0] ether_type, ip_length, udp_length, udp_check, pay_length, arp_oper;
  logic [31:0] arp_sender_ip, arp_target_ip, src_ip, dst_ip;
  logic [47:0] arp_sender_mac;
  logic [7:0]  protocol;

  always_comb begin
    dst_mac        = {header[0], header[1], header[2], header[3], header[4], header[5]};
    src_mac        = {header[6], header[7], header[8], header[9], header[10], header[11]};
    ether_type     = {header[12], header[13]};
    arp_oper       = {header[20], header[21]};
    arp_sender_mac = {header[22], header[23], header[24], header[25], header[26], header[27]};
    arp_sender_ip  = {header[28], header[29], header[30], header[31]};
    arp_target_ip  = {header[38], header[39], header[40], header[41]};
    ip_length      = {header[16], header[17]};
    protocol       = header[23];
    src_ip         = {header[26], header[27], header[28], header[29]};
    dst_ip         = {header[30], header[31], header[32], header[33]};
    udp_length     = {header[38], header[39]};
    udp_check      = {header[40], header[41]};
    pay_length     = udp_length - 16'd8;
  end

  // register request fields
  logic [7:0]  opcode, count;
  logic [31:0] request_session, request_sequence, address;
  logic [15:0] magic, src_port, dst_port;

  always_comb begin
    src_port = {header[34], header[35]};
    dst_port = {header[36], header[37]};
    magic    = {header[42], header[43]};
    opcode   = header[44];
    count    = header[45];
    request_session  = {header[46], header[47], header[48], header[49]};
    request_sequence = {header[50], header[51], header[52], header[53]};
    address  = {header[54], header[55], header[56], header[57]};
  end

  function automatic logic newer(input logic [31:0] value, input logic [31:0] reference);
    logic [31:0] difference;
    difference = value - reference;
    return difference != 32'd0 && !difference[31];
  endfunction


  // checks on the whole frame
  logic arp_ok, ip_ok, icmp_ok, udp_ok;
  logic fcs_good, frame_good, arp_good, ip_good, icmp_good, udp_good;
  logic [11:0] l4_end;
  logic [16:0] ip_fold, l4_fold;
  logic [15:0] ip_total, l4_total;
  logic [15:0] ip_addend, l4_addend, ip_addend_held, l4_addend_held;

  // sum the checksummed words one cycle behind the byte
  logic [7:0]  sum_byte;
  logic        sum_odd, sum_ip, sum_l4;
  logic        capture;
  logic [5:0]  captured;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_byte <= '0;
      ip_fold  <= '0;
      l4_fold  <= '0;
      ip_total <= '0;
      l4_total <= '0;
      ip_addend_held <= '0;
      l4_addend_held <= '0;
      capture  <= 1'b0;
      captured <= '0;
      sum_odd  <= 1'b0;
      sum_ip   <= 1'b0;
      sum_l4   <= 1'b0;
    end else begin
      sum_byte <= rx_data[7:0];
      capture  <= rx_pop && !rx_data[8] && index < 12'd58;
      captured <= index[5:0];
      sum_odd  <= index[0];
      sum_ip   <= rx_pop && !rx_data[8] && index >= 12'd14 && index < 12'd34;
      sum_l4   <= rx_pop && !rx_data[8] && index >= 12'd34 && index < l4_end && index > 12'd18;
    end
  logic [11:0] data_length;

  assign data_length = index - 12'd4;
  assign arp_ok   = ether_type == 16'h0806 && {header[14], header[15]} == 16'd1 &&
                    {header[16], header[17]} == 16'h0800 && header[18] == 8'd6 &&
                    header[19] == 8'd4 && arp_oper == 16'd1 && arp_target_ip == station_ip;
  assign ip_ok    = ether_type == 16'h0800 && header[14] == 8'h45 &&
                    header[20][5:0] == 6'd0 && header[21] == 8'd0 && dst_ip == station_ip &&
                    ip_length >= 16'd28 && ip_length < 16'd2034 && l4_end <= data_length && ip_total == 16'hFFFF;
  assign icmp_ok  = protocol == 8'd1 && header[34] == 8'd8 && header[35] == 8'd0 &&
                    l4_total == 16'hFFFF;
  assign udp_ok   = protocol == 8'd17 && udp_length == ip_length - 16'd20 &&
                    dst_port == REG_UDP_PORT && (udp_check == 16'd0 || l4_total == 16'hFFFF);

  always_comb begin
    ip_addend = '0;
    l4_addend = '0;
    if (sum_ip) ip_addend = sum_odd ? {8'd0, sum_byte} : {sum_byte, 8'd0};
    if (sum_l4) l4_addend = sum_odd ? {8'd0, sum_byte} : {sum_byte, 8'd0};
    if (state == CHECK && protocol == 8'd17)
      case (step)
        4'd1: l4_addend = src_ip[31:16];
        4'd2: l4_addend = src_ip[15:0];
        4'd3: l4_addend = dst_ip[31:16];
        4'd4: l4_addend = dst_ip[15:0];
        4'd5: l4_addend = 16'd17;
        4'd6: l4_addend = udp_length;
        default: ;
      endcase
  end

  // protocol state
  logic [31:0] session_id, last_sequence;
  logic [7:0]  cache_opcode, cache_count;
  logic [31:0] cache_session, cache_sequence, cache_address;
  logic        cache_area;

  // response being sent
  logic [7:0]  reply_opcode, reply_status, reply_count;
  logic [31:0] reply_session, reply_sequence, reply_address, reply_last;
  logic        reply_data, reply_area;
  logic [10:0] stream_count, stream_length;
  logic        stream_icmp;

  // request execution
  logic [8:0]  word;
  logic [2:0]  part;
  logic [31:0] write_word;
  logic        needs_core, needs_sdram, check_failed;
  logic [31:0] word_address;
  logic [32:0] word_sum;
  logic        malformed, open_newer, same_session, duplicate, seq_newer;
  logic [2:0]  first_block, check_block;
  logic [1:0]  check_live;
  logic [31:0] check_address;
  logic [12:0] check_low;
  logic        check_carry, check_wrapped;

  // reply bytes
  logic [7:0]  reply_byte, reply_held, reply_later;
  logic [7:0]  rx_stored;
  logic [31:0] cache_stored;
  logic [31:0] cache_rdata;
  logic [7:0]  rx_rdata;
  logic        rx_re;
  logic [10:0] rx_raddr;
  logic        cache_we, cache_re;
  logic [8:0]  cache_waddr, cache_raddr;

  always_comb begin
    reply_byte = 8'h00;
    case (stream_count[4:0])
      5'd0:  reply_byte = REQUEST_MAGIC[15:8];
      5'd1:  reply_byte = REQUEST_MAGIC[7:0];
      5'd2:  reply_byte = reply_opcode | 8'h80;
      5'd3:  reply_byte = reply_status;
      5'd4:  reply_byte = reply_session[31:24];
      5'd5:  reply_byte = reply_session[23:16];
      5'd6:  reply_byte = reply_session[15:8];
      5'd7:  reply_byte = reply_session[7:0];
      5'd8:  reply_byte = reply_sequence[31:24];
      5'd9:  reply_byte = reply_sequence[23:16];
      5'd10: reply_byte = reply_sequence[15:8];
      5'd11: reply_byte = reply_sequence[7:0];
      5'd12: reply_byte = reply_address[31:24];
      5'd13: reply_byte = reply_address[23:16];
      5'd14: reply_byte = reply_address[15:8];
      5'd15: reply_byte = reply_address[7:0];
      5'd16: reply_byte = reply_last[31:24];
      5'd17: reply_byte = reply_last[23:16];
      5'd18: reply_byte = reply_last[15:8];
      5'd19: reply_byte = reply_last[7:0];
      default: ;
    endcase
    if (stream_count >= 11'd20)
      case (stream_count[1:0])
        2'd0: reply_byte = cache_stored[31:24];
        2'd1: reply_byte = cache_stored[23:16];
        2'd2: reply_byte = cache_stored[15:8];
        default: reply_byte = cache_stored[7:0];
      endcase
  end

  assign word_sum     = (opcode == OP_READ_REP) ? {1'b0, address} : {1'b0, address} + {22'd0, word, 2'b00};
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
      fcs_good       <= 1'b0;
      frame_good     <= 1'b0;
      arp_good       <= 1'b0;
      ip_good        <= 1'b0;
      icmp_good      <= 1'b0;
      udp_good       <= 1'b0;
      for (int i = 0; i < 58; i++) header[i] <= '0;
      session_open   <= 1'b0;
      session_id     <= '0;
      session_mac    <= '0;
      session_ip     <= '0;
      last_sequence  <= '0;
      cache_opcode   <= '0;
      cache_count    <= '0;
      cache_session  <= '0;
      cache_sequence <= '0;
      cache_address  <= '0;
      cache_area     <= 1'b0;
      reply_opcode   <= '0;
      reply_status   <= '0;
      reply_count    <= '0;
      reply_session  <= '0;
      reply_sequence <= '0;
      reply_address  <= '0;
      reply_last     <= '0;
      reply_data     <= 1'b0;
      reply_area     <= 1'b0;
      stream_count   <= '0;
      stream_length  <= '0;
      stream_icmp    <= 1'b0;
      reply_held     <= '0;
      reply_later    <= '0;
      word           <= '0;
      part           <= '0;
      write_word     <= '0;
      needs_core     <= 1'b0;
      needs_sdram    <= 1'b0;
      check_failed   <= 1'b0;
      malformed      <= 1'b0;
      open_newer     <= 1'b0;
      same_session   <= 1'b0;
      duplicate      <= 1'b0;
      seq_newer      <= 1'b0;
      first_block    <= '0;
      check_block    <= '0;
      check_live     <= '0;
      check_address  <= '0;
      check_low      <= '0;
      check_carry    <= 1'b0;
      check_wrapped  <= 1'b0;
      tx_req         <= 1'b0;
      tx_kind        <= KIND_ARP;
      tx_mac         <= '0;
      tx_ip          <= '0;
      tx_src_port    <= '0;
      tx_dst_port    <= '0;
      tx_length      <= '0;
      tx_valid       <= 1'b0;
      tx_data        <= '0;
      bus_req        <= 1'b0;
      bus_we         <= 1'b0;
      bus_addr       <= '0;
      bus_wdata      <= '0;
    end else begin
      bus_req  <= 1'b0;
      tx_valid <= 1'b0;

      if (capture) header[captured] <= sum_byte;
      // add with the carry folded back in at once, so a 17-bit sum is enough
      ip_addend_held <= ip_addend;
      l4_addend_held <= l4_addend;
      if (state == RESTART) begin
        ip_sum <= '0;
        l4_sum <= '0;
      end else begin
        ip_sum <= 17'(ip_sum[15:0]) + 17'(ip_addend_held) + 17'(ip_sum[16]);
        l4_sum <= 17'(l4_sum[15:0]) + 17'(l4_addend_held) + 17'(l4_sum[16]);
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
              if (index == 12'd20) l4_end <= 12'd14 + ip_length[11:0];
              if (index[11]) too_long <= 1'b1;
              else           index    <= index + 1'b1;
            end
          end

        // add the UDP pseudo header, fold the sums and settle the checks one register stage at a time
        CHECK: begin
          step <= step + 1'b1;
          case (step)
            4'd0: if (!fcs_good) state <= SKIP;
            4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: ;
            4'd8: begin
              ip_fold <= 17'(ip_sum[15:0]) + 17'(ip_sum[16]);
              l4_fold <= 17'(l4_sum[15:0]) + 17'(l4_sum[16]);
            end
            4'd9: begin
              ip_total <= ip_fold[15:0] + 16'(ip_fold[16]);
              l4_total <= l4_fold[15:0] + 16'(l4_fold[16]);
            end
            4'd10: begin
              frame_good <= !too_long && index >= 12'd64 &&
                            (dst_mac == station_mac || dst_mac == 48'hFFFF_FFFF_FFFF);
              arp_good   <= arp_ok;
              ip_good    <= ip_ok;
              icmp_good  <= icmp_ok;
              udp_good   <= udp_ok && udp_length >= 16'd24 && magic == REQUEST_MAGIC;
            end
            default: state <= (frame_good && (arp_good || ip_good)) ? DECIDE : SKIP;
          endcase
        end

        DECIDE: begin
          tx_mac <= src_mac;
          tx_ip  <= src_ip;
          if (arp_good) begin
            tx_kind   <= KIND_ARP;
            tx_mac    <= arp_sender_mac;
            tx_ip     <= arp_sender_ip;
            tx_length <= '0;
            tx_req    <= 1'b1;
            state     <= SEND;
          end else if (ip_good && icmp_good) begin
            tx_kind       <= KIND_ICMP;
            tx_src_port   <= {header[38], header[39]};
            tx_dst_port   <= {header[40], header[41]};
            tx_length     <= 11'(ip_length - 16'd28);
            stream_length <= 11'(ip_length - 16'd28);
            stream_icmp   <= 1'b1;
            tx_req        <= 1'b1;
            state         <= SEND;
          end else if (ip_good && udp_good) begin
            tx_kind        <= KIND_UDP;
            tx_src_port    <= REG_UDP_PORT;
            tx_dst_port    <= src_port;
            stream_icmp    <= 1'b0;
            reply_opcode   <= opcode;
            reply_session  <= request_session;
            reply_sequence <= request_sequence;
            reply_address  <= address;
            reply_count    <= count;
            reply_data     <= 1'b0;
            state          <= PREPARE;
          end else begin
            state <= RESTART;
          end
        end

        // compare the numbers ahead of the decision
        PREPARE: begin
          malformed    <= opcode < OP_OPEN || opcode > OP_READ_REP ||
                          (opcode == OP_OPEN && count != 8'd0) ||
                          pay_length != ((opcode == OP_WRITE) ? 16'd20 + {6'd0, count, 2'b00} : 16'd16);
          open_newer   <= !session_open || newer(request_session, session_id);
          same_session <= session_open && request_session == session_id;
          duplicate    <= request_sequence == last_sequence;
          seq_newer    <= newer(request_sequence, last_sequence);
          first_block  <= block_of(address);
          state        <= REQUEST;
        end

        // sort the request: open, refusal, duplicate or new
        REQUEST: begin
          reply_status <= ST_OK;
          reply_last   <= last_sequence;
          state        <= SEND;
          if (malformed) begin
            reply_status <= ST_BAD_REQ;
          end else if (opcode == OP_OPEN && open_newer) begin
            session_open   <= 1'b1;
            session_id     <= request_session;
            session_mac    <= src_mac;
            session_ip     <= src_ip;
            last_sequence  <= request_sequence;
            reply_last     <= request_sequence;
            cache_opcode   <= opcode;
            cache_count    <= count;
            cache_session  <= request_session;
            cache_sequence <= request_sequence;
            cache_address  <= address;
          end else if (!same_session) begin
            reply_status <= ST_SESSION;
            reply_last   <= session_open ? session_id : 32'd0;
          end else if (duplicate) begin
            // answer a duplicate from the cache, to the duplicate's own source
            reply_opcode   <= cache_opcode;
            reply_count    <= cache_count;
            reply_session  <= cache_session;
            reply_sequence <= cache_sequence;
            reply_address  <= cache_address;
            reply_data     <= cache_opcode == OP_READ || cache_opcode == OP_READ_REP;
            reply_area     <= cache_area;
          end else if (opcode == OP_OPEN) begin
            reply_status <= ST_SESSION;
            reply_last   <= session_id;
          end else if (!seq_newer) begin
            reply_status <= ST_STALE;
          end else begin
            word         <= '0;
            part         <= '0;
            needs_core   <= 1'b0;
            needs_sdram  <= 1'b0;
            check_failed <= 1'b0;
            check_live   <= '0;
            state        <= VALIDATE;
          end
        end

        // check every address of the burst before any of it runs, in three register stages
        VALIDATE: begin
          check_live    <= {check_live[0], word <= {1'b0, count}};
          check_address <= word_sum[31:0];
          check_carry   <= word_sum[32];
          check_block   <= block_of(check_address);
          check_low     <= check_address[12:0];
          check_wrapped <= check_carry;
          if (check_live[1]) begin
            if (!address_valid(check_block, check_low, opcode == OP_WRITE) ||
                check_block != first_block || check_wrapped)
              check_failed <= 1'b1;
            if (check_block == 3'd5 && (opcode == OP_WRITE || check_low[12:10] != 3'd0))
              needs_core <= 1'b1;
            if (check_block == 3'd6) needs_sdram <= 1'b1;
          end
          word <= word + 1'b1;
          if (word == {1'b0, count} + 9'd2) begin
            word  <= '0;
            state <= VERDICT;
          end
        end

        VERDICT: begin
          state <= (opcode == OP_WRITE) ? FETCH : ADDRESS;
          if (check_failed) begin
            reply_status <= ST_BAD_ADDR;
            state        <= SEND;
          end else if ((needs_core && !core_ready) || (needs_sdram && capture_running)) begin
            reply_status <= ST_NOT_READY;
            state        <= SEND;
          end
        end

        // gather one write word from the stored frame
        FETCH: begin
          part <= part + 1'b1;
          if (part >= 3'd2) write_word <= {write_word[23:0], rx_stored};
          if (part == 3'd5) state <= ADDRESS;
        end

        ADDRESS: begin
          bus_req   <= 1'b1;
          bus_we    <= opcode == OP_WRITE;
          bus_addr  <= word_address;
          bus_wdata <= (opcode == OP_WRITE) ? write_word : '0;
          state     <= ACCESS;
        end

        ACCESS:
          if (bus_ack) begin
            if (!bus_ok) begin
              reply_status <= ST_NOT_READY;
              state        <= SEND;
            end else if (word == {1'b0, count}) begin
              state <= ACCEPT;
            end else begin
              word  <= word + 1'b1;
              part  <= '0;
              state <= (opcode == OP_WRITE) ? FETCH : ADDRESS;
            end
          end

        // the executed request becomes the cached response
        ACCEPT: begin
          last_sequence  <= request_sequence;
          reply_last     <= request_sequence;
          reply_data     <= opcode != OP_WRITE;
          reply_area     <= !cache_area;
          cache_area     <= !cache_area;
          cache_opcode   <= opcode;
          cache_count    <= count;
          cache_session  <= request_session;
          cache_sequence <= request_sequence;
          cache_address  <= address;
          state          <= SEND;
        end

        SEND: begin
          if (!stream_icmp && tx_kind == KIND_UDP) begin
            stream_length <= reply_data ? 11'd24 + {1'b0, reply_count, 2'b00} : 11'd20;
            tx_length     <= reply_data ? 11'd24 + {1'b0, reply_count, 2'b00} : 11'd20;
          end
          tx_req <= 1'b1;
          if (tx_grant) begin
            tx_req       <= 1'b0;
            stream_count <= '0;
            state        <= (tx_kind == KIND_ARP) ? FINISH : STREAM;
          end
        end

        // one payload byte per cycle, two cycles behind the memory reads
        STREAM: begin
          reply_held  <= reply_byte;
          reply_later <= reply_held;
          if (stream_count >= 11'd2) begin
            tx_valid <= 1'b1;
            tx_data  <= stream_icmp ? rx_stored : reply_later;
          end
          if (stream_count == stream_length + 11'd1) state <= FINISH;
          else                                       stream_count <= stream_count + 1'b1;
        end

        FINISH:
          if (tx_done) state <= RESTART;

        SKIP: state <= RESTART;

        RESTART: begin
          index    <= '0;
          too_long <= 1'b0;
          state    <= RECEIVE;
        end

        default: state <= RESTART;
      endcase
    end

  assign rx_pop = state == RECEIVE && !rx_empty;

  // stored frame
  always_comb begin
    rx_raddr = 11'd42 + stream_count;
    if (state == FETCH) rx_raddr = 11'd58 + {word[7:0], part[1:0]};
  end

  assign rx_re = (state == FETCH && part <= 3'd3) || state == STREAM;

  // register the memory outputs before any logic uses them
  always_ff @(posedge clk) begin
    rx_stored    <= rx_rdata;
    cache_stored <= cache_rdata;
  end

  mem_sdp #(.WIDTH(8), .DEPTH(2048), .COLLISION_FREE(1'b1)) frame_store (
    .clk(clk), .we(rx_pop && !rx_data[8] && !index[11]), .waddr(index[10:0]), .wdata(rx_data[7:0]),
    .re(rx_re), .raddr(rx_raddr), .rdata(rx_rdata)
  );

  // response cache, two areas of 256 words so that a failed burst keeps the cached one
  assign cache_we    = state == ACCESS && bus_ack && bus_ok && opcode != OP_WRITE;
  assign cache_waddr = {!cache_area, word[7:0]};
  assign cache_re    = state == STREAM && stream_count >= 11'd18 && stream_count[1:0] == 2'd2;
  assign cache_raddr = {reply_area, 8'(stream_count[10:2] - 9'd4)};

  mem_sdp #(.WIDTH(32), .DEPTH(512), .COLLISION_FREE(1'b1)) response_cache (
    .clk(clk), .we(cache_we), .waddr(cache_waddr), .wdata(bus_rdata),
    .re(cache_re), .raddr(cache_raddr), .rdata(cache_rdata)
  );

endmodule
