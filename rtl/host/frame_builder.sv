// Transmit frame builder and slot buffer
module frame_builder
  import host_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  station_mac,
  input  logic [31:0]  station_ip,

  // client 0 (replies) has priority over client 1 (events)
  input  logic [1:0]   req,
  output logic [1:0]   grant,
  output logic [1:0]   done,
  input  logic [1:0][1:0]  kind,
  input  logic [1:0][47:0] dst_mac,
  input  logic [1:0][31:0] dst_ip,
  input  logic [47:0]  arp_mac,
  input  logic [31:0]  arp_ip,
  input  logic [1:0][15:0] src_port,
  input  logic [1:0][15:0] dst_port,
  input  logic [1:0][10:0] pay_length,
  input  logic         pay_valid,
  input  logic [7:0]   pay_data,

  // MAC side
  output logic         tx_start,
  output logic [10:0]  tx_length,
  input  logic         tx_busy,
  input  logic         tx_done,
  input  logic         tx_rd_en,
  input  logic [10:0]  tx_rd_addr,
  output logic [7:0]   tx_rd_data
);

  localparam logic [1:0] KIND_ARP  = 2'd0;
  localparam logic [1:0] KIND_ICMP = 2'd1;
  localparam logic [1:0] KIND_UDP  = 2'd2;

  typedef enum logic [2:0] {IDLE, PAYLOAD, HEADER, FOLD, CHECKSUM, COMMIT} state_t;

  state_t      state;
  logic        client;
  logic [1:0]  frame_kind;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_src_port, frame_dst_port;
  logic [10:0] frame_end, frame_last;
  logic        payload_done;
  logic [10:0] count;
  logic [16:0] l4_sum, ip_sum, l4_next, ip_next;
  logic [15:0] l4_check, ip_check;
  logic [15:0] ip_length, udp_length;
  logic [15:0] ip_addend, l4_addend, ip_addend_held, l4_addend_held;
  logic [7:0]  header_byte, header_held, pay_held;
  logic        pay_held_valid;
  logic [6:0]  header_at;
  logic [5:0]  header_count;
  logic        header_pending, header_step;
  logic        slot_open;

  logic [1:0]  slot_ready;
  logic [1:0][10:0] slot_length;
  logic        write_slot, read_slot;
  logic        we;
  logic [11:0] waddr;
  logic [7:0]  wdata;


  // Sum the checksums from the bytes as they are written, the payload into the transport
  // sum first and then the header bytes that each checksum covers. The checksum fields
  // are left out and written last. The pseudo header of UDP is the IP protocol byte, the
  // two IP addresses of the header and the UDP length, which starts the sum at the grant.
  // Each addend is registered before its adder, and the sums add and fold on every cycle.
  logic       ip_summed, l4_summed, ip_summed_taken, l4_summed_taken, ip_summed_held, l4_summed_held;
  logic [7:0] l4_byte;
  logic       l4_odd, l4_add;
  logic       step_last;

  assign l4_byte = header_pending ? header_held : pay_held;
  assign l4_odd  = header_pending ? header_at[0] : count[0];
  assign l4_add  = header_pending ? l4_summed_held : (state == PAYLOAD && pay_held_valid && !payload_done);

  always_comb begin
    ip_addend = '0;
    l4_addend = '0;
    if (header_pending && ip_summed_held) ip_addend = header_at[0] ? {8'd0, header_held} : {header_held, 8'd0};
    if (l4_add)                           l4_addend = l4_odd ? {8'd0, l4_byte} : {l4_byte, 8'd0};
  end

  assign ip_next = 17'(ip_sum[15:0]) + 17'(ip_sum[16]) + 17'(ip_addend_held);
  assign l4_next = 17'(l4_sum[15:0]) + 17'(l4_sum[16]) + 17'(l4_addend_held);

  // Pick the byte of each address field once for all of its places in the header. The
  // two MAC fields fall on the same low count bits wherever they appear, and so do the IP
  // fields, except the station IP of ARP, which sits two bytes later.
  logic [7:0] frame_mac_byte, station_mac_byte, frame_ip_byte, station_ip_byte;

  always_comb begin
    frame_mac_byte   = frame_mac[8 * (5 - count[2:0]) +: 8];
    station_mac_byte = station_mac[8 * (11 - count[3:0]) +: 8];
    frame_ip_byte    = frame_ip[8 * 2'(2'd1 - count[1:0]) +: 8];
    station_ip_byte  = station_ip[8 * 2'(((frame_kind == KIND_ARP) ? 2'd3 : 2'd1) - count[1:0]) +: 8];
  end

  // Pick the client and its payload length when the slot is found, a cycle before the
  // grant. An ARP reply carries no payload.
  logic        pick, granted_udp;
  logic [10:0] granted_length;

  // Take the destination of the granted frame into one register per source, which the
  // flip-flop reset clears unless the source is chosen, so that the address is an OR
  // where the header bytes are picked. Client 0 answers an ARP request to its sender.
  logic [47:0] mac_reply, mac_arp, mac_event;
  logic [31:0] ip_reply, ip_arp, ip_event;

  always_ff @(posedge clk)
    if (state == IDLE && slot_open) begin
      mac_reply <= (!pick && kind[0] != KIND_ARP) ? dst_mac[0] : 48'd0;
      mac_arp   <= (!pick && kind[0] == KIND_ARP) ? arp_mac    : 48'd0;
      mac_event <= pick                           ? dst_mac[1] : 48'd0;
      ip_reply  <= (!pick && kind[0] != KIND_ARP) ? dst_ip[0]  : 32'd0;
      ip_arp    <= (!pick && kind[0] == KIND_ARP) ? arp_ip     : 32'd0;
      ip_event  <= pick                           ? dst_ip[1]  : 32'd0;
    end

  assign frame_mac = mac_reply | mac_arp | mac_event;
  assign frame_ip  = ip_reply | ip_arp | ip_event;

  // Header bytes of the three frame kinds. Each byte comes from an address field, a
  // 16-bit field or a constant. The sources are registered apart and combined a cycle
  // later, to split the selection over two register stages. The 16-bit field is chosen
  // by flags that are set a cycle ahead.
  logic        take_frame_mac, take_station_mac, take_frame_ip, take_station_ip;
  logic        take_ip_length, take_src_port, take_dst_port, take_udp_length;
  logic [7:0]  constant_part, constant_held;

  // The byte sources depend on the frame kind and the byte alone, and the header has
  // 42 bytes, so they are kept as constant columns indexed by the kind and the low six
  // count bits. Each source bit is then one lookup of eight bits.
  typedef struct packed {
    logic       ip_summed;
    logic       l4_summed;
    logic       frame_mac;
    logic       station_mac;
    logic       frame_ip;
    logic       station_ip;
    logic [7:0] constant;
  } source_t;

  function automatic source_t header_source(input logic [1:0] header_kind, input logic [5:0] position);
    source_t result;
    result = '0;
    result.ip_summed = header_kind != KIND_ARP && position >= 6'd14 && position <= 6'd33 &&
                       position != 6'd24 && position != 6'd25;
    if (header_kind == KIND_UDP)
      result.l4_summed = position == 6'd23 || (position >= 6'd26 && position <= 6'd39);
    else if (header_kind == KIND_ICMP)
      result.l4_summed = position >= 6'd34 && position <= 6'd41 && position != 6'd36 && position != 6'd37;
    if (position < 6'd6)       result.frame_mac   = 1'b1;
    else if (position < 6'd12) result.station_mac = 1'b1;
    else if (header_kind == KIND_ARP)
      case (position)
        6'd12: result.constant = 8'h08;
        6'd13: result.constant = 8'h06;
        6'd15: result.constant = 8'h01;
        6'd16: result.constant = 8'h08;
        6'd18: result.constant = 8'd6;
        6'd19: result.constant = 8'd4;
        6'd21: result.constant = 8'd2;
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: result.station_mac = 1'b1;
        6'd28, 6'd29, 6'd30, 6'd31:               result.station_ip  = 1'b1;
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: result.frame_mac   = 1'b1;
        6'd38, 6'd39, 6'd40, 6'd41:               result.frame_ip    = 1'b1;
        default: ;
      endcase
    else
      case (position)
        6'd12: result.constant = 8'h08;
        6'd14: result.constant = 8'h45;
        6'd20: result.constant = 8'h40;
        6'd22: result.constant = 8'd64;
        6'd23: result.constant = (header_kind == KIND_UDP) ? 8'd17 : 8'd1;
        6'd26, 6'd27, 6'd28, 6'd29: result.station_ip = 1'b1;
        6'd30, 6'd31, 6'd32, 6'd33: result.frame_ip   = 1'b1;
        default: ;
      endcase
    return result;
  endfunction

  localparam int SOURCE_BITS = $bits(source_t);

  function automatic logic [SOURCE_BITS-1:0][255:0] source_columns();
    source_t entry;
    for (int i = 0; i < 256; i++) begin
      entry = header_source(2'(i >> 6), 6'(i));
      for (int b = 0; b < SOURCE_BITS; b++) source_columns[b][i] = entry[b];
    end
  endfunction

  localparam logic [SOURCE_BITS-1:0][255:0] SOURCE_COLUMNS = source_columns();

  source_t byte_source;

  always_comb begin
    for (int b = 0; b < SOURCE_BITS; b++) byte_source[b] = 1'(SOURCE_COLUMNS[b] >> {frame_kind, count[5:0]});
    take_frame_mac   = byte_source.frame_mac;
    take_station_mac = byte_source.station_mac;
    take_frame_ip    = byte_source.frame_ip;
    take_station_ip  = byte_source.station_ip;
    constant_part    = byte_source.constant;
    ip_summed        = byte_source.ip_summed;
    l4_summed        = byte_source.l4_summed;

  end

  // Choose the 16-bit field a cycle ahead, from the count of the next header step. The
  // count starts at 0 with the header and then steps once a cycle, and byte 0 is a MAC
  // byte, so outside the header nothing is chosen.
  function automatic logic next_in_pair(input logic [5:0] position, input int pair);
    return position == 6'(2 * pair - 1) || position == 6'(2 * pair);
  endfunction

  logic header_udp, header_other;

  assign header_udp   = state == HEADER && frame_kind == KIND_UDP;
  assign header_other = state == HEADER && frame_kind != KIND_UDP && frame_kind != KIND_ARP;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_ip_length  <= 1'b0;
      take_src_port   <= 1'b0;
      take_dst_port   <= 1'b0;
      take_udp_length <= 1'b0;
    end else begin
      take_ip_length  <= (header_udp || header_other) && next_in_pair(count[5:0], 8);
      take_src_port   <= (header_udp && next_in_pair(count[5:0], 17)) ||
                         (header_other && next_in_pair(count[5:0], 19));
      take_dst_port   <= (header_udp && next_in_pair(count[5:0], 18)) ||
                         (header_other && next_in_pair(count[5:0], 20));
      take_udp_length <= header_udp && next_in_pair(count[5:0], 19);
    end

  // Take every byte source of the step into a register of its own that the flip-flop reset
  // clears unless the source is chosen, so that the header byte is an OR. The low count
  // bit picks the byte of a 16-bit field.
  logic [7:0] frame_mac_gated, station_mac_gated, frame_ip_gated, station_ip_gated;
  logic [3:0][7:0] word_gated;

  always_ff @(posedge clk) begin
    frame_mac_gated   <= take_frame_mac   ? frame_mac_byte   : 8'd0;
    station_mac_gated <= take_station_mac ? station_mac_byte : 8'd0;
    frame_ip_gated    <= take_frame_ip    ? frame_ip_byte    : 8'd0;
    station_ip_gated  <= take_station_ip  ? station_ip_byte  : 8'd0;
    word_gated[0] <= take_ip_length  ? (count[0] ? ip_length[7:0]      : ip_length[15:8])      : 8'd0;
    word_gated[1] <= take_src_port   ? (count[0] ? frame_src_port[7:0] : frame_src_port[15:8]) : 8'd0;
    word_gated[2] <= take_dst_port   ? (count[0] ? frame_dst_port[7:0] : frame_dst_port[15:8]) : 8'd0;
    word_gated[3] <= take_udp_length ? (count[0] ? udp_length[7:0]     : udp_length[15:8])     : 8'd0;
  end

  assign header_byte = frame_mac_gated | station_mac_gated | frame_ip_gated | station_ip_gated |
                       word_gated[0] | word_gated[1] | word_gated[2] | word_gated[3] | constant_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      client           <= 1'b0;
      grant            <= '0;
      done             <= '0;
      frame_kind       <= KIND_ARP;
      frame_src_port   <= '0;
      frame_dst_port   <= '0;
      frame_end        <= '0;
      frame_last       <= '0;
      payload_done     <= 1'b0;
      ip_length        <= '0;
      udp_length       <= '0;
      count            <= '0;
      step_last        <= 1'b0;
      l4_sum           <= '0;
      ip_sum           <= '0;
      ip_addend_held   <= '0;
      l4_addend_held   <= '0;
      l4_check         <= '0;
      ip_check         <= '0;
      write_slot       <= 1'b0;
      slot_ready       <= '0;
      slot_length      <= '0;
      we               <= 1'b0;
      header_pending   <= 1'b0;
      slot_open        <= 1'b0;
      pick             <= 1'b0;
      granted_udp      <= 1'b0;
      granted_length   <= '0;
      pay_held_valid   <= 1'b0;
      pay_held         <= '0;
      header_at        <= '0;
      header_count     <= '0;
      header_step      <= 1'b0;
      ip_summed_taken   <= 1'b0;
      l4_summed_taken   <= 1'b0;
      ip_summed_held    <= 1'b0;
      l4_summed_held    <= 1'b0;
      constant_held     <= '0;
      header_held      <= '0;
      waddr            <= '0;
      wdata            <= '0;
    end else begin
      grant <= '0;
      done  <= '0;
      we    <= 1'b0;

      // Find a free slot and a request a cycle before the grant, to keep the check off
      // the enables of the frame fields. A request is held until its grant, and a slot
      // that is free stays free while the builder waits.
      slot_open      <= state == IDLE && !slot_open && !slot_ready[write_slot] && req != 2'b00;
      pick           <= !req[0];
      granted_length <= (kind[!req[0]] == KIND_ARP) ? 11'd0 : pay_length[!req[0]];
      granted_udp    <= kind[!req[0]] == KIND_UDP;

      // take the payload stream through a register, the clients sit far from the slots
      pay_held_valid <= pay_valid && state == PAYLOAD;
      pay_held       <= pay_data;

      // flag the last step of the header a cycle ahead, to keep the count comparison off the enables
      step_last <= state == HEADER && count == 11'd40;

      // pick the field bytes, build the header byte and write it, one cycle each
      header_step    <= 1'b0;
      header_pending <= header_step;
      if (header_step) begin
        header_at      <= {write_slot, header_count};
        header_held    <= header_byte;
        ip_summed_held <= ip_summed_taken;
        l4_summed_held <= l4_summed_taken;
      end
      if (header_pending) begin
        we    <= 1'b1;
        waddr <= {header_at[6], 5'd0, header_at[5:0]};
        wdata <= header_held;
      end

      ip_addend_held <= ip_addend;
      l4_addend_held <= l4_addend;
      ip_sum         <= ip_next;
      l4_sum         <= l4_next;

      case (state)
        // grant the next frame once its slot is free
        IDLE:
          if (slot_open) begin
            client           <= pick;
            grant            <= pick ? 2'b10 : 2'b01;
            frame_kind       <= kind[pick];
            frame_src_port   <= src_port[pick];
            frame_dst_port   <= dst_port[pick];
            frame_end        <= 11'd42 + granted_length;
            frame_last       <= 11'd41 + granted_length;
            payload_done     <= granted_length == 11'd0;
            ip_length        <= 16'd28 + 16'(granted_length);
            udp_length       <= 16'd8 + 16'(granted_length);
            count            <= 11'd42;
            ip_sum           <= '0;
            l4_sum           <= granted_udp ? 17'(16'd8 + 16'(granted_length)) : '0;
            state            <= PAYLOAD;
          end

        // Store the payload behind the 42 header bytes and sum it, counting from byte 42.
        // The end of the payload is compared a byte ahead into a flag, to keep the
        // comparison off the enables of the slot write.
        PAYLOAD:
          if (payload_done) begin
            count <= '0;
            state <= HEADER;
          end else if (pay_held_valid) begin
            we    <= 1'b1;
            waddr <= {write_slot, count};
            wdata <= pay_held;
            count <= count + 1'b1;
            payload_done <= count == frame_last;
          end

        HEADER: begin
          header_step       <= 1'b1;
          header_count      <= count[5:0];
          ip_summed_taken   <= ip_summed;
          l4_summed_taken   <= l4_summed;
          constant_held     <= constant_part;
          count             <= count + 1'b1;
          if (step_last) begin
            count <= '0;
            state <= (frame_kind == KIND_ARP) ? COMMIT : FOLD;
          end
        end

        // Wait for the last header byte to be added and its carry folded, then complement
        // after the second fold.
        FOLD: begin
          count <= count + 1'b1;
          if (count[2:0] == 3'd4) begin
            ip_check <= ~ip_next[15:0];
            l4_check <= ~l4_next[15:0];
            count    <= '0;
            state    <= CHECKSUM;
          end
        end

        // write the checksums into the header, the IP one first
        CHECKSUM: begin
          // a computed UDP checksum of zero goes out as all ones
          if (frame_kind == KIND_UDP && l4_check == 16'h0000) l4_check <= 16'hFFFF;
          count <= count + 1'b1;
          we    <= 1'b1;
          case (count[1:0])
            2'd0:    begin waddr <= {write_slot, 11'd24}; wdata <= ip_check[15:8]; end
            2'd1:    begin waddr <= {write_slot, 11'd25}; wdata <= ip_check[7:0]; end
            2'd2:    begin
              waddr <= {write_slot, (frame_kind == KIND_UDP) ? 11'd40 : 11'd36};
              wdata <= l4_check[15:8];
            end
            default: begin
              waddr <= {write_slot, (frame_kind == KIND_UDP) ? 11'd41 : 11'd37};
              wdata <= l4_check[7:0];
              state <= COMMIT;
            end
          endcase
        end

        COMMIT: begin
          slot_ready[write_slot]  <= 1'b1;
          slot_length[write_slot] <= frame_end;
          write_slot              <= !write_slot;
          done[client]            <= 1'b1;
          state                   <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (tx_done) slot_ready[read_slot] <= 1'b0;
    end

  // hand full slots to the MAC in order
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_slot <= 1'b0;
      tx_start  <= 1'b0;
      tx_length <= '0;
    end else begin
      tx_start <= 1'b0;
      if (tx_done) read_slot <= !read_slot;
      if (slot_ready[read_slot] && !tx_busy && !tx_start && !tx_done) begin
        tx_start  <= 1'b1;
        tx_length <= slot_length[read_slot];
      end
    end

  // The read data leaves the output register of the block RAM, two cycles after the address.
  mem_sdp #(.WIDTH(8), .DEPTH(4096), .OUTPUT_REG(1'b1), .COLLISION_FREE(1'b1)) slots (
    .clk(clk), .we(we), .waddr(waddr), .wdata(wdata),
    .re(tx_rd_en), .raddr({read_slot, tx_rd_addr}), .rdata(tx_rd_data)
  );

endmodule
