// Clock driver for the shell unit testbenches
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include "verilated.h"
#include TOP_HEADER

// Times are in steps of 1/1080 us: lane clocks toggle every 4 (135 MHz), the core clock every 9 (60 MHz).
int main(int argc, char** argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<TOP_CLASS>(context.get());

    long right_phase = 3;
    const char* text = context->commandArgsPlusMatch("right_phase=");
    if (text && *text) right_phase = std::atol(text + 13);
    bool single = context->commandArgsPlusMatch("single")[0] != '\0';

    // next toggle time of left, right and core
    long next[3] = {0, 4 + right_phase % 4, 0};
    const long half[3] = {4, 4, 9};
    top->clk_left = 0;
    top->clk_right = right_phase % 8 >= 4;
    top->clk_core = 0;
    top->eval();

    const long limit = 1L << 62;
    long now = 0;
    while (!context->gotFinish() && now < limit) {
        now = single ? next[0] : std::min({next[0], next[1], next[2]});
        if (next[0] == now) { top->clk_left = !top->clk_left; next[0] += half[0]; }
        if (!single && next[1] == now) { top->clk_right = !top->clk_right; next[1] += half[1]; }
        if (!single && next[2] == now) { top->clk_core = !top->clk_core; next[2] += half[2]; }
        top->eval();
    }
    top->final();
#if VM_COVERAGE
    context->coveragep()->write();
#endif
    return 0;
}
