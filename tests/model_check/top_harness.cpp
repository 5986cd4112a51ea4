#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vrpk_top.h"
#include "verilated.h"

// STIMULUS

struct Cycle {
    unsigned adc[4];
    unsigned ready;
};

struct Access {
    long cycle;
    bool write;
    unsigned address;
    unsigned data;
    unsigned strobe;
};

static bool read_stimulus(const char* path, std::vector<Cycle>& cycles, std::deque<Access>& accesses) {
    FILE* file = std::fopen(path, "r");
    if (!file) {
        std::fprintf(stderr, "cannot read %s\n", path);
        return false;
    }
    char line[256];
    long number = 0;
    while (std::fgets(line, sizeof line, file)) {
        number++;
        if (line[0] == '#' || line[0] == '\n') continue;
        Cycle cycle;
        Access access = {static_cast<long>(cycles.size()), false, 0, 0, 0xF};
        if (line[0] == 'C' && std::sscanf(line + 1, "%x %x %x %x %u", &cycle.adc[0], &cycle.adc[1],
                                          &cycle.adc[2], &cycle.adc[3], &cycle.ready) == 5) {
            cycles.push_back(cycle);
        } else if (line[0] == 'W' &&
                   std::sscanf(line + 1, "%x %x %x", &access.address, &access.data, &access.strobe) == 3) {
            access.write = true;
            accesses.push_back(access);
        } else if (line[0] == 'R' && std::sscanf(line + 1, "%x", &access.address) == 1) {
            accesses.push_back(access);
        } else {
            std::fprintf(stderr, "%s:%ld: unparsed line\n", path, number);
            std::fclose(file);
            return false;
        }
    }
    std::fclose(file);
    return true;
}

// AXI4-LITE MASTER
// One access at a time. Handshakes are sampled just before a cfg_clk edge and the outputs change
// just after it, so every edge named here is the one at which the handshake completed.

struct Master {
    enum State { IDLE, ADDRESS, RESPONSE } state = IDLE;
    Access access;
    long address_edge = -1;
    long data_edge = -1;
};

static void master_drive(Vrpk_top* dut, const Master& master) {
    bool write = master.state != Master::IDLE && master.access.write;
    bool read = master.state != Master::IDLE && !master.access.write;
    dut->s_axi_awvalid = write && master.address_edge < 0;
    dut->s_axi_wvalid = write && master.data_edge < 0;
    dut->s_axi_awaddr = master.access.address;
    dut->s_axi_wdata = master.access.data;
    dut->s_axi_wstrb = master.access.strobe;
    dut->s_axi_bready = write && master.state == Master::RESPONSE;
    dut->s_axi_arvalid = read && master.state == Master::ADDRESS;
    dut->s_axi_araddr = master.access.address;
    dut->s_axi_rready = read && master.state == Master::RESPONSE;
}

static void master_edge(Vrpk_top* dut, Master& master, long edge, long cycle, std::deque<Access>& accesses,
                        FILE* dump) {
    if (master.state == Master::ADDRESS && master.access.write) {
        if (dut->s_axi_awvalid && dut->s_axi_awready) master.address_edge = edge;
        if (dut->s_axi_wvalid && dut->s_axi_wready) master.data_edge = edge;
        if (master.address_edge >= 0 && master.data_edge >= 0) master.state = Master::RESPONSE;
    } else if (master.state == Master::ADDRESS) {
        if (dut->s_axi_arvalid && dut->s_axi_arready) {
            master.address_edge = edge;
            master.state = Master::RESPONSE;
        }
    } else if (master.state == Master::RESPONSE && master.access.write) {
        if (dut->s_axi_bvalid && dut->s_axi_bready) {
            long accepted = master.address_edge > master.data_edge ? master.address_edge : master.data_edge;
            std::fprintf(dump, "AW %lx %x %x %x %x\n", accepted, master.access.address, master.access.data,
                         master.access.strobe, dut->s_axi_bresp);
            master.state = Master::IDLE;
        }
    } else if (master.state == Master::RESPONSE) {
        if (dut->s_axi_rvalid && dut->s_axi_rready) {
            std::fprintf(dump, "AR %lx %x %x %x\n", master.address_edge, master.access.address,
                         dut->s_axi_rdata, dut->s_axi_rresp);
            master.state = Master::IDLE;
        }
    }

    if (master.state == Master::IDLE && !accesses.empty() && accesses.front().cycle <= cycle) {
        master.access = accesses.front();
        accesses.pop_front();
        master.state = Master::ADDRESS;
        master.address_edge = -1;
        master.data_edge = -1;
    }
}

// CLOCKS AND RESET

static const int RESET_CYCLES = 64;
static const int SYNC_STAGES = 2;

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 4) {
        std::fprintf(stderr, "usage: %s STIMULUS DUMP CFG_PHASE\n", argv[0]);
        return 2;
    }
    std::vector<Cycle> cycles;
    std::deque<Access> accesses;
    if (!read_stimulus(argv[1], cycles, accesses)) return 2;
    FILE* dump = std::fopen(argv[2], "w");
    if (!dump) {
        std::fprintf(stderr, "cannot write %s\n", argv[2]);
        return 2;
    }
    long phase = std::atol(argv[3]) & 1;

    auto dut = std::make_unique<Vrpk_top>();
    Master master;
    dut->scan_en = 0;
    dut->test_mode = 0;
    dut->scan_in = 0;
    dut->rec_ready = 0;
    dut->rst_n = 0;
    dut->cfg_rst_n = 0;
    dut->clk = 0;
    dut->cfg_clk = 0;
    for (int word = 0; word < 3; word++) dut->snap_in[word] = 0;
    master_drive(dut.get(), master);
    dut->eval();

    // Edge 0 is the second edge at which the synchronizer sees rst_n high, so rst_n rises after
    // edge -2. cfg_clk rises at the edges whose number has the parity given.
    long count = static_cast<long>(cycles.size());
    for (long cycle = -RESET_CYCLES; cycle < count; cycle++) {
        if (cycle >= 0) {
            const Cycle& now = cycles[cycle];
            dut->adc0_data = now.adc[0];
            dut->adc1_data = now.adc[1];
            dut->adc2_data = now.adc[2];
            dut->adc3_data = now.adc[3];
            dut->rec_ready = now.ready;
            master_drive(dut.get(), master);
            dut->eval();
            std::fprintf(dump, "C %lx %x %x %x %x %x %x %x %lx\n", cycle, now.adc[0], now.adc[1], now.adc[2],
                         now.adc[3], now.ready, dut->rec_valid, dut->rec_last,
                         static_cast<unsigned long>(dut->rec_data));
        }

        long next = cycle + 1;
        bool cfg_edge = ((next - phase) & 1) == 0;
        if (cfg_edge && cycle >= 0) master_edge(dut.get(), master, next, next, accesses, dump);
        dut->clk = 1;
        dut->cfg_clk = cfg_edge;
        dut->eval();

        if (next == -SYNC_STAGES) {
            dut->rst_n = 1;
            dut->cfg_rst_n = 1;
        }
        master_drive(dut.get(), master);
        dut->clk = 0;
        dut->eval();
    }
    dut->final();
    std::fclose(dump);
    std::printf("top harness: %zu cycles, %zu accesses not started\n", cycles.size(), accesses.size());
    return cycles.empty() ? 1 : 0;
}
