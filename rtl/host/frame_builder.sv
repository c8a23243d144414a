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

  typedef enum logic [2:0] {IDLE, PAYLOAD, SUM, FOLD, HEADER, COMMIT} state_t;

  state_t      state;
  logic        client;
  logic [1:0]  frame_kind;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_src_port, frame_dst_port;
  logic [10:0] frame_end, frame_last;
  logic        payload_done;
  logic [10:0] count;
  logic [16:0] pay_sum, l4_sum, ip_sum, l4_next, ip_next;
  logic [15:0] l4_check, ip_check;
  logic [15:0] ip_length, udp_length;
  logic [15:0] ip_word, l4_word, ip_word_held, l4_word_held;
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


  // IP header words and transport checksum words, one of each per step. The step
  // has its own counter, because the byte count drives too many other loads.
  logic [3:0] sum_step;

  always_comb begin
    ip_word = '0;
    l4_word = '0;
    case (sum_step)
      4'd0: begin ip_word = 16'h4500;               l4_word = frame_src_port;         end
      4'd1: begin ip_word = ip_length;              l4_word = frame_dst_port;         end
      4'd2: begin ip_word = 16'h0000;               l4_word = udp_length;             end
      4'd3: begin ip_word = 16'h4000;               l4_word = station_ip[31:16];      end
      4'd4: begin ip_word = {8'd64, (frame_kind == KIND_UDP) ? 8'd17 : 8'd1};
                                                    l4_word = station_ip[15:0];       end
      4'd5: begin ip_word = station_ip[31:16];      l4_word = frame_ip[31:16];        end
      4'd6: begin ip_word = station_ip[15:0];       l4_word = frame_ip[15:0];         end
      4'd7: begin ip_word = frame_ip[31:16];        l4_word = 16'd17;                 end
      4'd8: begin ip_word = frame_ip[15:0];         l4_word = udp_length;             end
      default: ;
    endcase
    // ICMP echo reply sums only its identifier and sequence, carried in the port fields
    if (frame_kind == KIND_ICMP && sum_step[3:1] != 3'd0) l4_word = '0;
  end

  assign ip_next = 17'(ip_sum[15:0]) + 17'(ip_sum[16]) + 17'(ip_word_held);
  assign l4_next = 17'(l4_sum[15:0]) + 17'(l4_sum[16]) + 17'(l4_word_held);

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

  // an ARP reply carries no payload
  logic [10:0] granted_length;
  assign granted_length = (kind[!req[0]] == KIND_ARP) ? 11'd0 : pay_length[!req[0]];

  // Header bytes of the three frame kinds. Each byte comes from an address field, a
  // 16-bit field or a constant. The bytes of the address fields, the 16-bit field, the
  // constant and the choice of address field are registered apart and combined a cycle
  // later, to split the selection over two register stages. The 16-bit field is chosen
  // by flags that are set a cycle ahead.
  logic        take_frame_mac, take_station_mac, take_frame_ip, take_station_ip;
  logic        take_ip_length, take_ip_check, take_src_port, take_dst_port;
  logic        take_udp_length, take_l4_check;
  logic [15:0] word_field;
  logic [7:0]  constant_part;
  logic        frame_mac_taken, station_mac_taken, frame_ip_taken, station_ip_taken;
  logic [7:0]  frame_mac_held, station_mac_held, frame_ip_held, station_ip_held, constant_held;
  logic [15:0] word_held;

  always_comb begin
    take_frame_mac   = 1'b0;
    take_station_mac = 1'b0;
    take_frame_ip    = 1'b0;
    take_station_ip  = 1'b0;
    word_field       = '0;
    constant_part    = '0;
    if (below(32'(count), 6))       take_frame_mac   = 1'b1;
    else if (below(32'(count), 12)) take_station_mac = 1'b1;
    else if (frame_kind == KIND_ARP)
      case (count[5:0])
        6'd12: constant_part = 8'h08;
        6'd13: constant_part = 8'h06;
        6'd15: constant_part = 8'h01;
        6'd16: constant_part = 8'h08;
        6'd18: constant_part = 8'd6;
        6'd19: constant_part = 8'd4;
        6'd21: constant_part = 8'd2;
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: take_station_mac = 1'b1;
        6'd28, 6'd29, 6'd30, 6'd31:               take_station_ip  = 1'b1;
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37: take_frame_mac   = 1'b1;
        6'd38, 6'd39, 6'd40, 6'd41:               take_frame_ip    = 1'b1;
        default: ;
      endcase
    else
      case (count[5:0])
        6'd12: constant_part = 8'h08;
        6'd14: constant_part = 8'h45;
        6'd20: constant_part = 8'h40;
        6'd22: constant_part = 8'd64;
        6'd23: constant_part = (frame_kind == KIND_UDP) ? 8'd17 : 8'd1;
        6'd26, 6'd27, 6'd28, 6'd29: take_station_ip = 1'b1;
        6'd30, 6'd31, 6'd32, 6'd33: take_frame_ip   = 1'b1;
        default: ;
      endcase

    word_field = ({16{take_ip_length}}  & ip_length) |
                 ({16{take_ip_check}}   & ip_check) |
                 ({16{take_src_port}}   & frame_src_port) |
                 ({16{take_dst_port}}   & frame_dst_port) |
                 ({16{take_udp_length}} & udp_length) |
                 ({16{take_l4_check}}   & l4_check);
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
      take_ip_check   <= 1'b0;
      take_src_port   <= 1'b0;
      take_dst_port   <= 1'b0;
      take_udp_length <= 1'b0;
      take_l4_check   <= 1'b0;
    end else begin
      take_ip_length  <= (header_udp || header_other) && next_in_pair(count[5:0], 8);
      take_ip_check   <= (header_udp || header_other) && next_in_pair(count[5:0], 12);
      take_src_port   <= (header_udp && next_in_pair(count[5:0], 17)) ||
                         (header_other && next_in_pair(count[5:0], 19));
      take_dst_port   <= (header_udp && next_in_pair(count[5:0], 18)) ||
                         (header_other && next_in_pair(count[5:0], 20));
      take_udp_length <= header_udp && next_in_pair(count[5:0], 19);
      take_l4_check   <= (header_udp && next_in_pair(count[5:0], 20)) ||
                         (header_other && next_in_pair(count[5:0], 18));
    end

  // the count of the held parts is in header_count, and its low bit picks the word byte
  assign header_byte = ({8{frame_mac_taken}}   & frame_mac_held) |
                       ({8{station_mac_taken}} & station_mac_held) |
                       ({8{frame_ip_taken}}    & frame_ip_held) |
                       ({8{station_ip_taken}}  & station_ip_held) |
                       (header_count[0] ? word_held[7:0] : word_held[15:8]) |
                       constant_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      client           <= 1'b0;
      grant            <= '0;
      done             <= '0;
      frame_kind       <= KIND_ARP;
      frame_mac        <= '0;
      frame_ip         <= '0;
      frame_src_port   <= '0;
      frame_dst_port   <= '0;
      frame_end        <= '0;
      frame_last       <= '0;
      payload_done     <= 1'b0;
      ip_length        <= '0;
      udp_length       <= '0;
      ip_word_held     <= '0;
      l4_word_held     <= '0;
      count            <= '0;
      sum_step         <= '0;
      pay_sum          <= '0;
      l4_sum           <= '0;
      ip_sum           <= '0;
      l4_check         <= '0;
      ip_check         <= '0;
      write_slot       <= 1'b0;
      slot_ready       <= '0;
      slot_length      <= '0;
      we               <= 1'b0;
      header_pending   <= 1'b0;
      slot_open        <= 1'b0;
      pay_held_valid   <= 1'b0;
      pay_held         <= '0;
      header_at        <= '0;
      header_count     <= '0;
      header_step      <= 1'b0;
      frame_mac_taken   <= 1'b0;
      station_mac_taken <= 1'b0;
      frame_ip_taken    <= 1'b0;
      station_ip_taken  <= 1'b0;
      frame_mac_held    <= '0;
      station_mac_held  <= '0;
      frame_ip_held     <= '0;
      station_ip_held   <= '0;
      word_held         <= '0;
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
      slot_open <= state == IDLE && !slot_open && !slot_ready[write_slot] && req != 2'b00;

      // take the payload stream through a register, the clients sit far from the slots
      pay_held_valid <= pay_valid && state == PAYLOAD;
      pay_held       <= pay_data;

      // pick the field bytes, build the header byte and write it, one cycle each
      header_step    <= 1'b0;
      header_pending <= header_step;
      if (header_step) begin
        header_at   <= {write_slot, header_count};
        header_held <= header_byte;
      end
      if (header_pending) begin
        we    <= 1'b1;
        waddr <= {header_at[6], 5'd0, header_at[5:0]};
        wdata <= header_held;
      end

      case (state)
        // grant the next frame once its slot is free
        IDLE:
          if (slot_open && req != 2'b00) begin
            client           <= !req[0];
            grant            <= req[0] ? 2'b01 : 2'b10;
            frame_kind       <= kind[!req[0]];
            frame_mac        <= dst_mac[!req[0]];
            frame_ip         <= dst_ip[!req[0]];
            frame_src_port   <= src_port[!req[0]];
            frame_dst_port   <= dst_port[!req[0]];
            frame_end        <= 11'd42 + granted_length;
            frame_last       <= 11'd41 + granted_length;
            payload_done     <= granted_length == 11'd0;
            ip_length        <= 16'd28 + 16'(granted_length);
            udp_length       <= 16'd8 + 16'(granted_length);
            count            <= 11'd42;
            pay_sum          <= '0;
            state            <= PAYLOAD;
          end

        // Store the payload behind the 42 header bytes and sum it, counting from byte 42.
        // The end of the payload is compared a byte ahead into a flag, to keep the
        // comparison off the enables of the slot write.
        PAYLOAD:
          if (payload_done) begin
            count  <= '0;
            l4_sum <= pay_sum;
            ip_sum <= '0;
            sum_step <= '0;
            state  <= SUM;
          end else if (pay_held_valid) begin
            we      <= 1'b1;
            waddr   <= {write_slot, count};
            wdata   <= pay_held;
            pay_sum <= 17'(pay_sum[15:0]) + 17'(pay_sum[16]) + (count[0] ? {9'd0, pay_held} : {1'b0, pay_held, 8'd0});
            count   <= count + 1'b1;
            payload_done <= count == frame_last;
          end

        // add each word one cycle after it was selected
        SUM: begin
          ip_word_held <= ip_word;
          l4_word_held <= l4_word;
          if (count != 11'd0) begin
            ip_sum <= ip_next;
            l4_sum <= l4_next;
          end
          count    <= count + 1'b1;
          sum_step <= sum_step + 1'b1;
          if (count == 11'd9) begin
            count <= '0;
            state <= FOLD;
          end
        end

        // Fold the last carry, then complement. The held words are zero from step 9 of
        // the sum on, so the sum adders do the folding.
        FOLD: begin
          count <= count + 1'b1;
          if (count[0] == 1'b0) begin
            ip_sum <= ip_next;
            l4_sum <= l4_next;
          end else begin
            ip_check <= ~ip_next[15:0];
            l4_check <= ~l4_next[15:0];
            count    <= '0;
            state    <= HEADER;
          end
        end

        HEADER: begin
          // a computed UDP checksum of zero goes out as all ones
          if (frame_kind == KIND_UDP && l4_check == 16'h0000) l4_check <= 16'hFFFF;
          header_step       <= 1'b1;
          header_count      <= count[5:0];
          frame_mac_taken   <= take_frame_mac;
          station_mac_taken <= take_station_mac;
          frame_ip_taken    <= take_frame_ip;
          station_ip_taken  <= take_station_ip;
          frame_mac_held    <= frame_mac_byte;
          station_mac_held  <= station_mac_byte;
          frame_ip_held     <= frame_ip_byte;
          station_ip_held   <= station_ip_byte;
          word_held         <= word_field;
          constant_held     <= constant_part;
          count             <= count + 1'b1;
          if (count == 11'd41) state <= COMMIT;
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

  mem_sdp #(.WIDTH(8), .DEPTH(4096), .COLLISION_FREE(1'b1)) slots (
    .clk(clk), .we(we), .waddr(waddr), .wdata(wdata),
    .re(tx_rd_en), .raddr({read_slot, tx_rd_addr}), .rdata(tx_rd_data)
  );

endmodule
