// Flagger unit testbench driver
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <cinttypes>
#include <memory>

#include "Vrfi_flagger.h"
#include "verilated.h"

// Commands, one per line:
//   X n                       hold reset for n cycles
//   P step floor ratio broadband mask_hex log2 tc num den
//   B valid run hop_first settled bin hop re im bad clear stat_req stat_addr
// Every B line is one clock cycle. Results go to the output file:
//   O cycle run hop_first settled bin hop re im
//   F cycle index flag count
//   A cycle request_cycle data
//   R cycle                   first cycle after a reset

static void tick(Vrfi_flagger *dut, VerilatedContext *context) {
  dut->clk = 0;
  dut->eval();
  context->timeInc(1);
  dut->clk = 1;
  dut->eval();
  context->timeInc(1);
}

int main(int argc, char **argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: %s STIMULUS RESULTS\n", argv[0]);
    return 2;
  }
  FILE *in = fopen(argv[1], "r");
  FILE *out = fopen(argv[2], "w");
  if (!in || !out) {
    fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto dut = std::make_unique<Vrfi_flagger>(context.get());

  uint64_t cycle = 0;
  uint64_t stat_cycle = 0;
  bool stat_open = false;
  bool frame_pending = false;
  uint64_t frame_cycle = 0;
  unsigned frame_index = 0, frame_flag = 0;
  char line[512];
  long line_number = 0;

  dut->rst_n = 0;
  dut->clk = 0;
  dut->eval();

  while (fgets(line, sizeof line, in)) {
    line_number++;
    if (line[0] == '#' || line[0] == '\n') continue;

    if (line[0] == 'X') {
      int count = 0;
      if (sscanf(line + 1, "%d", &count) != 1) {
        fprintf(stderr, "line %ld: bad reset line\n", line_number);
        return 2;
      }
      dut->in_valid = 0;
      dut->stat_req = 0;
      dut->clear_counters = 0;
      if (frame_pending) {
        tick(dut.get(), context.get());
        cycle++;
        fprintf(out, "F %" PRIu64 " %d %d %u\n", frame_cycle, frame_index, frame_flag, dut->frame_count);
        frame_pending = false;
      }
      dut->rst_n = 0;
      for (int i = 0; i < count; i++) { tick(dut.get(), context.get()); cycle++; }
      dut->rst_n = 1;
      stat_open = false;
      fprintf(out, "R %" PRIu64 "\n", cycle);
      continue;
    }

    if (line[0] == 'P') {
      unsigned step, floor_level, ratio, broadband, log2, tc, num, den;
      unsigned long long mask;
      if (sscanf(line + 1, "%u %u %u %u %llx %u %u %u %u", &step, &floor_level, &ratio,
                 &broadband, &mask, &log2, &tc, &num, &den) != 9) {
        fprintf(stderr, "line %ld: bad parameter line\n", line_number);
        return 2;
      }
      dut->step_shift = step;
      dut->floor_level = floor_level;
      dut->ratio = ratio;
      dut->broadband_count = broadband;
      dut->band_mask = mask;
      dut->integration_log2 = log2;
      dut->time_constant = tc;
      dut->pulse_num = num;
      dut->pulse_den = den;
      continue;
    }

    if (line[0] != 'B') {
      fprintf(stderr, "line %ld: unknown command\n", line_number);
      return 2;
    }
    int v, run, first, settled, bin, hop, re, im, bad, clear, req, addr;
    if (sscanf(line + 1, "%d %d %d %d %d %d %d %d %d %d %d %d", &v, &run, &first, &settled,
               &bin, &hop, &re, &im, &bad, &clear, &req, &addr) != 12) {
      fprintf(stderr, "line %ld: bad bin line\n", line_number);
      return 2;
    }
    dut->in_valid = v;
    dut->in_run_start = run;
    dut->in_hop_first = first;
    dut->in_settled = settled;
    dut->in_bin = bin;
    dut->in_hop = hop;
    dut->in_re = re & 0xFFF;
    dut->in_im = im & 0xFFF;
    dut->in_bad = bad;
    dut->clear_counters = clear;
    dut->stat_req = req;
    dut->stat_addr = addr;
    if (req) {
      if (stat_open) {
        fprintf(stderr, "line %ld: status request while one is open\n", line_number);
        return 2;
      }
      stat_open = true;
      stat_cycle = cycle;
    }

    tick(dut.get(), context.get());
    cycle++;

    // sample outputs after the edge
    if (dut->out_valid) {
      int out_re = (int)(dut->out_re << 20) >> 20;
      int out_im = (int)(dut->out_im << 20) >> 20;
      fprintf(out, "O %" PRIu64 " %d %d %d %d %d %d %d\n", cycle, dut->out_run_start,
              dut->out_hop_first, dut->out_settled, dut->out_bin, dut->out_hop, out_re, out_im);
    }
    // the count steps a clock after the frame's flag
    if (frame_pending) {
      fprintf(out, "F %" PRIu64 " %d %d %u\n", frame_cycle, frame_index, frame_flag, dut->frame_count);
      frame_pending = false;
    }
    if (dut->frame_valid) {
      frame_pending = true;
      frame_cycle = cycle;
      frame_index = dut->frame_index;
      frame_flag = dut->frame_flag;
    }
    if (dut->stat_ack) {
      fprintf(out, "A %" PRIu64 " %" PRIu64 " %u\n", cycle, stat_open ? stat_cycle : 0,
              dut->stat_data);
      stat_open = false;
    }
  }

  if (frame_pending) {
    dut->in_valid = 0;
    dut->stat_req = 0;
    dut->clear_counters = 0;
    tick(dut.get(), context.get());
    fprintf(out, "F %" PRIu64 " %d %d %u\n", frame_cycle, frame_index, frame_flag, dut->frame_count);
  }
  dut->final();
#if VM_COVERAGE
  context->coveragep()->write();
#endif
  fclose(out);
  fclose(in);
  return 0;
}
