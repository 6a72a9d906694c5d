// ----------------------------------------------------------------------------
// driver.cpp    Case driver and lane word dump for slvsec_tx
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vslvsec_tx.h"
#include "verilated.h"

// ============================================================================
// Case file
// ============================================================================

struct CaseLine {
    bool sof = false;
    bool eof = false;
    int gap = 0;
    int stall = 0;
    std::vector<std::string> beats;
};

struct Case {
    int lanes = 8;
    uint32_t config = 0;
    std::vector<CaseLine> lines;
};

static bool read_case(const char* path, Case& run) {
    std::ifstream in(path);
    if (!in) {
        fprintf(stderr, "driver: cannot open %s\n", path);
        return false;
    }
    std::string text;
    int raw10 = 0, mirror = 0, pattern = 0;
    unsigned lane_enable = 0;
    unsigned lane_invert = 0;
    bool have_config = false;
    while (std::getline(in, text)) {
        if (text.empty() || text[0] == '#') continue;
        std::istringstream fields(text);
        std::string key;
        fields >> key;
        if (key == "config") {
            std::string name;
            while (fields >> name) {
                if (name == "lanes") fields >> run.lanes;
                else if (name == "raw10") fields >> raw10;
                else if (name == "mirror") fields >> mirror;
                else if (name == "test_pattern") fields >> pattern;
                else if (name == "lane_enable") fields >> std::hex >> lane_enable >> std::dec;
                else if (name == "lane_invert") fields >> std::hex >> lane_invert >> std::dec;
            }
            have_config = true;
        } else if (key == "line") {
            CaseLine line;
            std::string name;
            while (fields >> name) {
                int value = 0;
                fields >> value;
                if (name == "sof") line.sof = value;
                else if (name == "eof") line.eof = value;
                else if (name == "gap") line.gap = value;
                else if (name == "stall") line.stall = value;
            }
            run.lines.push_back(line);
        } else if (!run.lines.empty() && key.size() == 24) {
            run.lines.back().beats.push_back(key);
        } else {
            fprintf(stderr, "driver: bad case line: %s\n", text.c_str());
            return false;
        }
    }
    for (const CaseLine& line : run.lines) {
        if (line.beats.size() != 512) {
            fprintf(stderr, "driver: a line holds %zu beats\n", line.beats.size());
            return false;
        }
    }
    run.config = (raw10 & 1) | (mirror & 1) << 1 | (pattern & 1) << 2 | (lane_enable & 0xFF) << 8 |
                 (lane_invert & 0xFF) << 16;
    return have_config && !run.lines.empty();
}

// ============================================================================
// Clocks
// ============================================================================

// half periods in picoseconds, lnk_clk rounded to the nearest one
static const uint64_t PIX_HALF = 5000;
static const uint64_t LNK_HALF = 4348;
static const uint64_t RING_HALF = 20000;

// idle pair K28.5 K28.5, bit 'a' of slot 0 in bit 0
static const int IDLE_FROM_NEGATIVE = 0xA0D7C;
static const int IDLE_FROM_POSITIVE = 0x5F283;

struct Clock {
    uint64_t half;
    uint64_t next;
    int level = 0;
};

// ============================================================================
// Bench
// ============================================================================

class Bench {
public:
    Bench(VerilatedContext* context, const Case& run)
        : context(context), top(new Vslvsec_tx(context)), run(run) {}

    int execute();

private:
    VerilatedContext* context;
    std::unique_ptr<Vslvsec_tx> top;
    const Case& run;

    Clock pix{PIX_HALF, 0};
    Clock lnk{LNK_HALF, 1234};
    Clock ring{RING_HALF, 3000};
    uint64_t now = 0;
    uint64_t lnk_cycle = 0;

    // pixel stream
    size_t line_index = 0;
    int beat = 0;
    int gap_left = 0;
    int stall_count = 0;
    bool stream_started = false;
    bool stream_done = false;

    // ring transfers
    std::vector<int> ring_bytes;
    size_t ring_position = 0;
    std::vector<int> ring_seen;
    bool ring_busy = false;

    void step();
    void on_pix_edge();
    void on_lnk_edge();
    void on_ring_edge();
    void set_pix_data(const std::string& hex);
    void ring_frame(int head, int address, uint32_t data);
    uint32_t ring_transfer(int head, int address, uint32_t data);
    void run_until(uint64_t time);
    int lane_field(int lane);
};

void Bench::set_pix_data(const std::string& hex) {
    // 24 hex digits, most significant first, into three 32-bit words
    for (int w = 0; w < 3; w++) {
        std::string part = hex.substr(16 - 8 * w, 8);
        top->pix_data[w] = static_cast<uint32_t>(strtoul(part.c_str(), nullptr, 16));
    }
}

int Bench::lane_field(int lane) {
    int value = 0;
    for (int b = 0; b < 20; b++) {
        int bit = 20 * lane + b;
        if ((top->lane_word[bit / 32] >> (bit % 32)) & 1) value |= 1 << b;
    }
    return value;
}

void Bench::on_pix_edge() {
    top->pix_valid = 0;
    top->pix_sol = 0;
    top->pix_sof = 0;
    top->pix_eof = 0;
    if (!stream_started || stream_done) return;

    if (beat == 0 && gap_left > 0) {
        gap_left--;
        return;
    }
    const CaseLine& line = run.lines[line_index];
    if (line.stall > 0 && beat > 0 && stall_count == line.stall) {
        stall_count = 0;
        return;
    }
    stall_count++;

    set_pix_data(line.beats[beat]);
    top->pix_valid = 1;
    top->pix_sol = beat == 0;
    top->pix_sof = beat == 0 && line.sof;
    top->pix_eof = beat == 511 && line.eof;
    beat++;
    if (beat == 512) {
        beat = 0;
        stall_count = 0;
        line_index++;
        if (line_index == run.lines.size()) {
            stream_done = true;
        } else {
            gap_left = run.lines[line_index].gap;
        }
    }
}

void Bench::on_lnk_edge() {
    lnk_cycle++;
    printf("W %llu", static_cast<unsigned long long>(lnk_cycle));
    for (int lane = 0; lane < run.lanes; lane++) printf(" %05x", lane_field(lane));
    printf("\n");
}

void Bench::on_ring_edge() {
    if (ring_busy) ring_seen.push_back(top->ring_out_valid ? top->ring_out_data : -1);
    if (ring_position < ring_bytes.size()) {
        int value = ring_bytes[ring_position++];
        top->ring_in_valid = value >= 0;
        top->ring_in_data = value >= 0 ? value : 0;
    } else {
        top->ring_in_valid = 0;
        top->ring_in_data = 0;
    }
}

void Bench::step() {
    Clock* clocks[3] = {&pix, &lnk, &ring};
    Clock* first = clocks[0];
    for (Clock* c : clocks) {
        if (c->next < first->next) first = c;
    }
    now = first->next;
    context->time(now);
    first->level ^= 1;
    first->next += first->half;

    top->pix_clk = pix.level;
    top->lnk_clk = lnk.level;
    top->ring_clk = ring.level;
    top->eval();

    // inputs change just after the rising edge, outputs are read there too
    if (first->level) {
        if (first == &pix) on_pix_edge();
        if (first == &lnk) on_lnk_edge();
        if (first == &ring) on_ring_edge();
        top->eval();
    }
}

void Bench::run_until(uint64_t time) {
    while (now < time) step();
}

// Returns the data bytes that came back on ring_out for a frame.
uint32_t Bench::ring_transfer(int head, int address, uint32_t data) {
    ring_bytes = {-1, -1, head, address};
    for (int i = 0; i < 4; i++) ring_bytes.push_back((data >> (8 * i)) & 0xFF);
    ring_bytes.push_back(-1);
    ring_bytes.push_back(-1);
    ring_position = 0;
    ring_seen.clear();
    ring_busy = true;
    run_until(now + 12 * 2 * RING_HALF);
    ring_busy = false;

    // forwarded frame, head and address first
    for (size_t i = 0; i + 5 < ring_seen.size(); i++) {
        if (ring_seen[i] == head && ring_seen[i + 1] == address) {
            uint32_t value = 0;
            for (int k = 0; k < 4; k++) {
                if (ring_seen[i + 2 + k] < 0) return 0xFFFFFFFFu;
                value |= static_cast<uint32_t>(ring_seen[i + 2 + k]) << (8 * k);
            }
            return value;
        }
    }
    fprintf(stderr, "driver: ring frame 0x%02x 0x%02x was not forwarded\n", head, address);
    return 0xFFFFFFFFu;
}

int Bench::execute() {
    const int node = 0x10;

    top->pix_rst_n = 0;
    top->lnk_rst_n = 0;
    top->ring_rst_n = 0;
    top->pix_valid = 0;
    top->pix_sol = 0;
    top->pix_sof = 0;
    top->pix_eof = 0;
    top->lnk_stop_req = 0;
    top->ring_in_valid = 0;
    top->ring_in_data = 0;
    top->scan_clk = 0;
    top->scan_mode = 0;
    top->scan_en = 0;
    top->scan_in = 0;

    // Assertions stay off until the combined reset has ended, because the
    // random start state is not a state that the design defines.
    context->assertOn(false);
    top->eval();
    printf("RESET %llu\n", static_cast<unsigned long long>(lnk_cycle));

    // Power-up order of the Integration Notes: the ring leaves reset first,
    // and the combined reset, longer than the 600 ns that clears the buffer,
    // goes on for 1 us so that the ring's push after a clear sets the lane
    // polarity, which the clear keeps.
    run_until(1000100);
    top->ring_rst_n = 1;
    run_until(now + 1000000);
    top->pix_rst_n = 1;
    top->lnk_rst_n = 1;
    context->assertOn(true);
    printf("RELEASE %llu\n", static_cast<unsigned long long>(lnk_cycle));
    run_until(now + 500000);

    // configuration, then a read back
    ring_transfer(0x80 | node, 0x04, run.config);
    run_until(now + 1000000);
    uint32_t config = ring_transfer(node, 0x04, 0);
    printf("STATUS CONFIG %08x\n", config);

    stream_started = true;
    gap_left = run.lines[0].gap;
    uint64_t limit = now + 4000000000ull;
    while (!stream_done && now < limit) step();

    // drain: wait for the lanes to stay idle
    uint64_t quiet_since = lnk_cycle;
    while (now < limit && lnk_cycle - quiet_since < 2000) {
        uint64_t before = lnk_cycle;
        step();
        if (lnk_cycle == before) continue;
        for (int lane = 0; lane < run.lanes; lane++) {
            int word = lane_field(lane);
            if (word != IDLE_FROM_NEGATIVE && word != IDLE_FROM_POSITIVE) quiet_since = lnk_cycle;
        }
    }

    // status snapshots need a few ring cycles after the last change
    run_until(now + 2000000);
    printf("STATUS PIX_STATUS %08x\n", ring_transfer(node, 0x08, 0));
    printf("STATUS LNK_STATUS %08x\n", ring_transfer(node, 0x0C, 0));
    printf("STATUS MARKER_ERRORS %08x\n", ring_transfer(node, 0x10, 0));
    printf("STATUS ID %08x\n", ring_transfer(node, 0x00, 0));
    printf("END %s\n", now < limit ? "done" : "timeout");
    top->final();
    return now < limit ? 0 : 1;
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
    // keep the dump when an assertion in the design stops the run
    setvbuf(stdout, nullptr, _IOLBF, 0);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    const char* path = nullptr;
    for (int i = 1; i < argc; i++) {
        if (argv[i][0] != '+' && argv[i][0] != '-') path = argv[i];
    }
    if (!path) {
        fprintf(stderr, "usage: driver CASE [+verilator+seed+N +verilator+rand+reset+2]\n");
        return 2;
    }
    Case run;
    if (!read_case(path, run)) return 2;

    printf("CASE %s lanes %d config %08x lines %zu\n", path, run.lanes, run.config,
           run.lines.size());
    Bench bench(context.get(), run);
    return bench.execute();
}
