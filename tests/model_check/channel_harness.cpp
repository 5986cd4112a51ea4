#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vrpk_channel.h"
#include "verilated.h"

// RESET AND CLOCK

static const int RESET_CYCLES = 48;

static void half(Vrpk_channel* dut, int clock) {
    dut->clk = clock;
    dut->eval();
}

static void edge(Vrpk_channel* dut) {
    half(dut, 1);
    half(dut, 0);
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s STIMULUS DUMP\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    if (!stimulus) {
        std::fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }
    FILE* dump = std::fopen(argv[2], "w");
    if (!dump) {
        std::fprintf(stderr, "cannot write %s\n", argv[2]);
        return 2;
    }

    auto dut = std::make_unique<Vrpk_channel>();
    dut->scan_en = 0;
    dut->test_mode = 0;
    dut->scan_in = 0;
    dut->band_enable = 0;
    dut->adc_data = 0;
    dut->reg_write = 0;
    dut->reg_read = 0;
    dut->rst_n = 0;
    half(dut.get(), 0);
    for (int i = 0; i < RESET_CYCLES; i++) edge(dut.get());

    // Cycle 0 is the first one with rst_n high, as the top's synchronizer drives it.
    dut->rst_n = 1;
    char line[256];
    long cycle = 0;
    long number = 0;
    while (std::fgets(line, sizeof line, stimulus)) {
        number++;
        if (line[0] == '#' || line[0] == '\n') continue;
        unsigned adc, enable, reg, data;
        char op;
        if (std::sscanf(line, "%x %u %c %x %x", &adc, &enable, &op, &reg, &data) != 5 ||
            (op != '-' && op != 'W' && op != 'R')) {
            std::fprintf(stderr, "%s:%ld: unparsed line\n", argv[1], number);
            return 2;
        }
        dut->adc_data = adc;
        dut->band_enable = enable;
        dut->reg_write = op == 'W';
        dut->reg_read = op == 'R';
        dut->reg_addr = reg;
        dut->reg_wdata = data;
        half(dut.get(), 0);
        std::fprintf(dump, "%lx %x %x %x %x %x %x\n", cycle, dut->band_valid, dut->band_i4, dut->band_q4,
                     dut->band_i2, dut->band_q2, dut->reg_rdata);
        edge(dut.get());
        cycle++;
    }
    dut->final();
    std::fclose(dump);
    std::fclose(stimulus);
    std::printf("channel harness: %ld cycles\n", cycle);
    return cycle > 0 ? 0 : 1;
}
