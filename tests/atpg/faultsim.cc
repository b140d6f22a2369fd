#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;
constexpr Word ALL = ~Word(0);

// MODEL
// Each value is a pair of words: one marks the patterns where the net is a
// known 1, zero those where it is a known 0, and a pattern in neither is X.
// A cell is given by the prime implicants of its function and of its
// complement, which makes the evaluation exact for three values.

struct Literal {
  int input;
  bool positive;
};

struct Type {
  int inputs = 0;
  std::vector<std::vector<Literal>> on;
  std::vector<std::vector<Literal>> off;
};

struct Gate {
  int type;
  int first;
  int count;
  int output;
  int level = 0;
};

struct Fault {
  bool stem;
  int net;
  int gate;
  int pin;
  int value;
};

enum Source : char { ZERO = '0', ONE = '1', UNKNOWN = 'x', FREE = 'f' };
constexpr int MODES = 2;

struct Model {
  int nets = 0;
  int free_count = 0;
  std::vector<Type> types;
  std::vector<Gate> gates;
  std::vector<int> inputs;
  std::vector<int> driver;
  std::vector<int> fanout_start;
  std::vector<int> fanout;
  std::vector<int> source_net;
  std::vector<int> source_free;
  std::vector<char> source_kind[MODES];
  std::vector<int> observed[MODES];
  std::vector<char> is_observed[MODES];
  std::vector<int> order;
  std::vector<Fault> faults;
  int levels = 0;
};

static std::vector<Literal> read_cube(const std::string &text) {
  std::vector<Literal> cube;
  if (text == "-") return cube;
  for (size_t i = 0; i < text.size(); i++) {
    if (text[i] == '0' || text[i] == '1') cube.push_back({int(i), text[i] == '1'});
  }
  return cube;
}

static Model read_model(const char *path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error(std::string("cannot open ") + path);
  Model model;
  std::string line;
  std::vector<std::vector<int>> loads;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string key;
    words >> key;
    if (key == "nets") {
      words >> model.nets >> model.free_count;
      model.driver.assign(model.nets, -1);
      loads.assign(model.nets, {});
      for (auto &kinds : model.source_kind) kinds.clear();
      for (int mode = 0; mode < MODES; mode++) model.is_observed[mode].assign(model.nets, 0);
    } else if (key == "type") {
      Type type;
      int on_count, off_count;
      words >> type.inputs >> on_count >> off_count;
      if (type.inputs > 8) throw std::runtime_error("a cell of more than eight inputs");
      std::string cube;
      for (int i = 0; i < on_count; i++) {
        words >> cube;
        type.on.push_back(read_cube(cube));
      }
      for (int i = 0; i < off_count; i++) {
        words >> cube;
        type.off.push_back(read_cube(cube));
      }
      model.types.push_back(type);
    } else if (key == "gate") {
      Gate gate;
      words >> gate.type >> gate.output;
      if (gate.type < 0 || gate.type >= int(model.types.size())) throw std::runtime_error("gate of unknown type");
      gate.first = model.inputs.size();
      gate.count = model.types[gate.type].inputs;
      for (int i = 0; i < gate.count; i++) {
        int net;
        words >> net;
        model.inputs.push_back(net);
      }
      if (model.driver.at(gate.output) >= 0) throw std::runtime_error("net with two drivers");
      model.driver[gate.output] = model.gates.size();
      model.gates.push_back(gate);
    } else if (key == "source") {
      int net, free_index;
      std::string kinds;
      words >> net >> kinds >> free_index;
      if (kinds.size() != MODES) throw std::runtime_error("source needs one kind a mode");
      model.source_net.push_back(net);
      model.source_free.push_back(free_index);
      for (int mode = 0; mode < MODES; mode++) model.source_kind[mode].push_back(kinds[mode]);
    } else if (key == "observe") {
      int net;
      std::string modes;
      words >> net >> modes;
      for (char mode : modes) {
        int index = mode == 'c' ? 0 : 1;
        model.observed[index].push_back(net);
        model.is_observed[index].at(net) = 1;
      }
    } else if (key == "fault") {
      Fault fault{};
      std::string kind;
      words >> kind;
      fault.stem = kind == "s";
      if (fault.stem) {
        words >> fault.net >> fault.value;
        fault.gate = fault.pin = -1;
      } else {
        words >> fault.gate >> fault.pin >> fault.value;
        fault.net = -1;
      }
      model.faults.push_back(fault);
    } else {
      throw std::runtime_error("line " + std::to_string(line_number) + " not understood: " + key);
    }
    if (words.fail()) throw std::runtime_error("line " + std::to_string(line_number) + " is short");
  }

  for (size_t g = 0; g < model.gates.size(); g++) {
    const Gate &gate = model.gates[g];
    for (int i = 0; i < gate.count; i++) loads.at(model.inputs[gate.first + i]).push_back(g);
  }
  model.fanout_start.assign(model.nets + 1, 0);
  for (int net = 0; net < model.nets; net++) {
    std::sort(loads[net].begin(), loads[net].end());
    loads[net].erase(std::unique(loads[net].begin(), loads[net].end()), loads[net].end());
    model.fanout_start[net + 1] = model.fanout_start[net] + loads[net].size();
    model.fanout.insert(model.fanout.end(), loads[net].begin(), loads[net].end());
  }

  // LEVELS
  std::vector<int> pending(model.gates.size());
  std::vector<int> ready;
  for (int net = 0; net < model.nets; net++) {
    if (model.driver[net] < 0) continue;
    for (int k = model.fanout_start[net]; k < model.fanout_start[net + 1]; k++) pending[model.fanout[k]]++;
  }
  for (size_t g = 0; g < model.gates.size(); g++) {
    if (pending[g] == 0) ready.push_back(g);
  }
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    model.order.push_back(g);
    Gate &gate = model.gates[g];
    model.levels = std::max(model.levels, gate.level + 1);
    for (int k = model.fanout_start[gate.output]; k < model.fanout_start[gate.output + 1]; k++) {
      int load = model.fanout[k];
      model.gates[load].level = std::max(model.gates[load].level, gate.level + 1);
      if (--pending[load] == 0) ready.push_back(load);
    }
  }
  if (model.order.size() != model.gates.size()) throw std::runtime_error("combinational loop in the frame");
  std::stable_sort(model.order.begin(), model.order.end(),
                   [&](int a, int b) { return model.gates[a].level < model.gates[b].level; });
  for (int mode = 0; mode < MODES; mode++) {
    if (model.source_kind[mode].size() != model.source_net.size()) throw std::runtime_error("sources differ by mode");
  }
  return model;
}

static inline void evaluate(const Type &type, const Word *one, const Word *zero, Word &out_one, Word &out_zero) {
  Word y1 = 0, y0 = 0;
  for (const auto &cube : type.on) {
    Word term = ALL;
    for (const Literal &literal : cube) term &= literal.positive ? one[literal.input] : zero[literal.input];
    y1 |= term;
  }
  for (const auto &cube : type.off) {
    Word term = ALL;
    for (const Literal &literal : cube) term &= literal.positive ? one[literal.input] : zero[literal.input];
    y0 |= term;
  }
  out_one = y1;
  out_zero = y0;
}

// PATTERNS
// A pattern is a hexadecimal number whose bit i is free input i.

static std::vector<Word> parse_block(const std::vector<std::string> &texts, int free_count) {
  std::vector<Word> bits(free_count, 0);
  for (size_t lane = 0; lane < texts.size(); lane++) {
    const std::string &text = texts[lane];
    int digit = 0;
    for (auto it = text.rbegin(); it != text.rend(); ++it, ++digit) {
      int value;
      char c = *it;
      if (c >= '0' && c <= '9') value = c - '0';
      else if (c >= 'a' && c <= 'f') value = c - 'a' + 10;
      else throw std::runtime_error("pattern is not hexadecimal");
      for (int b = 0; b < 4; b++) {
        int index = digit * 4 + b;
        if ((value >> b) & 1) {
          if (index >= free_count) throw std::runtime_error("pattern sets a bit past the free inputs");
          bits[index] |= Word(1) << lane;
        }
      }
    }
  }
  return bits;
}

static std::string pattern_text(const std::vector<Word> &bits, int lane) {
  std::string text;
  int digits = (bits.size() + 3) / 4;
  for (int digit = digits - 1; digit >= 0; digit--) {
    int value = 0;
    for (int b = 0; b < 4; b++) {
      size_t index = digit * 4 + b;
      if (index < bits.size() && ((bits[index] >> lane) & 1)) value |= 1 << b;
    }
    text += "0123456789abcdef"[value];
  }
  size_t first = text.find_first_not_of('0');
  return first == std::string::npos ? "0" : text.substr(first);
}

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9e3779b97f4a7c15ULL + 1) {}
  Word next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
};

// SIMULATION

struct Simulator {
  const Model &model;
  int threads;
  std::vector<Word> one, zero;

  Simulator(const Model &model, int threads) : model(model), threads(threads), one(model.nets), zero(model.nets) {}

  void good(int mode, const std::vector<Word> &bits) {
    for (size_t s = 0; s < model.source_net.size(); s++) {
      int net = model.source_net[s];
      switch (model.source_kind[mode][s]) {
        case ZERO: one[net] = 0; zero[net] = ALL; break;
        case ONE: one[net] = ALL; zero[net] = 0; break;
        case FREE: one[net] = bits.at(model.source_free[s]); zero[net] = ~one[net]; break;
        default: one[net] = 0; zero[net] = 0; break;
      }
    }
    Word in1[8], in0[8];
    for (int g : model.order) {
      const Gate &gate = model.gates[g];
      for (int i = 0; i < gate.count; i++) {
        int net = model.inputs[gate.first + i];
        in1[i] = one[net];
        in0[i] = zero[net];
      }
      evaluate(model.types[gate.type], in1, in0, one[gate.output], zero[gate.output]);
    }
  }

  // One thread's scratch for the faulty machine.
  struct Scratch {
    std::vector<Word> one, zero;
    std::vector<char> changed;
    std::vector<int> touched;
    std::vector<char> queued;
    std::vector<std::vector<int>> buckets;
    Scratch(const Model &model)
        : one(model.nets), zero(model.nets), changed(model.nets, 0), queued(model.gates.size(), 0),
          buckets(model.levels + 1) {}
  };

  // Lanes where the fault is seen at an observed net of the mode.
  Word propagate(int mode, const Fault &fault, Word lanes, Scratch &scratch) {
    const auto &observed = model.is_observed[mode];
    Word detected = 0;
    Word in1[8], in0[8];
    int low = model.levels, high = -1;

    auto schedule = [&](int net) {
      for (int k = model.fanout_start[net]; k < model.fanout_start[net + 1]; k++) {
        int load = model.fanout[k];
        if (!scratch.queued[load]) {
          scratch.queued[load] = 1;
          int level = model.gates[load].level;
          scratch.buckets[level].push_back(load);
          low = std::min(low, level);
          high = std::max(high, level);
        }
      }
    };
    auto set = [&](int net, Word v1, Word v0) {
      if (!scratch.changed[net]) {
        scratch.changed[net] = 1;
        scratch.touched.push_back(net);
      }
      scratch.one[net] = v1;
      scratch.zero[net] = v0;
      if (observed[net]) detected |= ((one[net] & v0) | (zero[net] & v1)) & lanes;
      schedule(net);
    };
    auto value = [&](int net, Word &v1, Word &v0) {
      if (scratch.changed[net]) {
        v1 = scratch.one[net];
        v0 = scratch.zero[net];
      } else {
        v1 = one[net];
        v0 = zero[net];
      }
    };

    Word stuck1 = fault.value ? ALL : 0;
    Word stuck0 = ~stuck1;
    if (fault.stem) {
      if (((one[fault.net] ^ stuck1) | (zero[fault.net] ^ stuck0)) & lanes) set(fault.net, stuck1, stuck0);
    } else {
      const Gate &gate = model.gates[fault.gate];
      for (int i = 0; i < gate.count; i++) value(model.inputs[gate.first + i], in1[i], in0[i]);
      in1[fault.pin] = stuck1;
      in0[fault.pin] = stuck0;
      Word y1, y0;
      evaluate(model.types[gate.type], in1, in0, y1, y0);
      if (((y1 ^ one[gate.output]) | (y0 ^ zero[gate.output])) & lanes) set(gate.output, y1, y0);
    }

    for (int level = low; level <= high && !detected; level++) {
      auto &bucket = scratch.buckets[level];
      for (size_t k = 0; k < bucket.size() && !detected; k++) {
        int g = bucket[k];
        const Gate &gate = model.gates[g];
        if (!fault.stem && g == fault.gate) continue;
        for (int i = 0; i < gate.count; i++) value(model.inputs[gate.first + i], in1[i], in0[i]);
        Word y1, y0;
        evaluate(model.types[gate.type], in1, in0, y1, y0);
        if (((y1 ^ one[gate.output]) | (y0 ^ zero[gate.output])) & lanes) set(gate.output, y1, y0);
      }
    }

    for (int level = 0; level <= model.levels; level++) {
      for (int g : scratch.buckets[level]) scratch.queued[g] = 0;
      scratch.buckets[level].clear();
    }
    for (int net : scratch.touched) scratch.changed[net] = 0;
    scratch.touched.clear();
    return detected;
  }

  // Detecting lanes of every listed fault, spread over the threads.
  std::vector<Word> simulate(int mode, const std::vector<int> &targets, Word lanes) {
    std::vector<Word> result(targets.size(), 0);
    std::atomic<size_t> next(0);
    auto work = [&]() {
      Scratch scratch(model);
      for (;;) {
        size_t start = next.fetch_add(256);
        if (start >= targets.size()) break;
        size_t end = std::min(targets.size(), start + 256);
        for (size_t k = start; k < end; k++) result[k] = propagate(mode, model.faults[targets[k]], lanes, scratch);
      }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; t++) pool.emplace_back(work);
    work();
    for (auto &thread : pool) thread.join();
    return result;
  }
};

// STRUCTURE
// The values a net can take in the capture frame, as a set of 0, 1 and X
// with the free inputs at 0 or 1, and a fault that no set of values can
// excite or carry to an observed net.

constexpr int CAN0 = 1, CAN1 = 2, CANX = 4;

static int scalar(const Type &type, const int *values) {
  Word in1[8], in0[8];
  for (int i = 0; i < type.inputs; i++) {
    in1[i] = values[i] == 1 ? ALL : 0;
    in0[i] = values[i] == 0 ? ALL : 0;
  }
  Word y1, y0;
  evaluate(type, in1, in0, y1, y0);
  return y1 ? 1 : (y0 ? 0 : 2);
}

struct Structure {
  const Model &model;
  std::vector<int> can;

  explicit Structure(const Model &model) : model(model), can(model.nets, CANX) {
    for (size_t s = 0; s < model.source_net.size(); s++) {
      char kind = model.source_kind[0][s];
      can[model.source_net[s]] = kind == ZERO ? CAN0 : kind == ONE ? CAN1 : kind == FREE ? (CAN0 | CAN1) : CANX;
    }
    for (int g : model.order) {
      const Gate &gate = model.gates[g];
      const Type &type = model.types[gate.type];
      std::vector<std::vector<int>> choices(gate.count);
      for (int i = 0; i < gate.count; i++) choices[i] = values_of(can[model.inputs[gate.first + i]]);
      int result = 0;
      int values[8];
      enumerate(choices, 0, values, [&]() {
        int out = scalar(type, values);
        result |= out == 0 ? CAN0 : out == 1 ? CAN1 : CANX;
        return result == (CAN0 | CAN1 | CANX);
      });
      can[gate.output] = result;
    }
  }

  static std::vector<int> values_of(int set) {
    std::vector<int> values;
    if (set & CAN0) values.push_back(0);
    if (set & CAN1) values.push_back(1);
    if (set & CANX) values.push_back(2);
    return values;
  }

  // Calls visit for every combination until it returns true.
  template <class Visit>
  static bool enumerate(const std::vector<std::vector<int>> &choices, int index, int *values, Visit visit) {
    if (index == int(choices.size())) return visit();
    for (int value : choices[index]) {
      values[index] = value;
      if (enumerate(choices, index + 1, values, visit)) return true;
    }
    return false;
  }

  // Whether a difference on the marked inputs can reach the output with
  // both machines known. Inputs in the fault's cone may take any faulty
  // value; the pin of a branch fault takes the stuck value.
  bool passes(const Gate &gate, const std::vector<char> &in_cone, int fault_pin, int stuck) {
    const Type &type = model.types[gate.type];
    std::vector<std::vector<int>> good(gate.count), faulty(gate.count);
    double combinations = 1;
    for (int i = 0; i < gate.count; i++) {
      good[i] = values_of(can[model.inputs[gate.first + i]]);
      if (i == fault_pin) {
        std::vector<int> excited;
        for (int value : good[i]) {
          if (value == 1 - stuck) excited.push_back(value);
        }
        good[i] = excited;
        faulty[i] = {stuck};
      } else if (in_cone[i]) {
        faulty[i] = {0, 1, 2};
      }
      combinations *= good[i].size() * (faulty[i].empty() ? 1 : faulty[i].size());
    }
    if (combinations > 200000) return true;
    int good_values[8], faulty_values[8];
    return enumerate(good, 0, good_values, [&]() {
      int base = scalar(type, good_values);
      if (base == 2) return false;
      std::vector<std::vector<int>> options(gate.count);
      for (int i = 0; i < gate.count; i++) {
        options[i] = faulty[i].empty() ? std::vector<int>{good_values[i]} : faulty[i];
      }
      return enumerate(options, 0, faulty_values, [&]() {
        int out = scalar(type, faulty_values);
        return out != 2 && out != base;
      });
    });
  }

  // Why no pattern can detect a fault, or null when one may.
  const char *untestable(const Fault &fault) {
    const auto &observed = model.is_observed[0];
    int site = fault.stem ? fault.net : model.inputs[model.gates[fault.gate].first + fault.pin];
    if (!(can[site] & (fault.value ? CAN0 : CAN1))) return can[site] == CANX ? "unknown" : "constant";
    std::vector<char> reached(model.nets, 0);
    std::vector<std::vector<int>> buckets(model.levels + 1);
    std::vector<char> queued(model.gates.size(), 0);
    auto schedule = [&](int net) {
      for (int k = model.fanout_start[net]; k < model.fanout_start[net + 1]; k++) {
        int load = model.fanout[k];
        if (!queued[load]) {
          queued[load] = 1;
          buckets[model.gates[load].level].push_back(load);
        }
      }
    };
    if (fault.stem) {
      if (observed[site]) return nullptr;
      reached[site] = 1;
      schedule(site);
    } else {
      const Gate &gate = model.gates[fault.gate];
      std::vector<char> in_cone(gate.count, 0);
      if (!passes(gate, in_cone, fault.pin, fault.value)) return "blocked";
      if (observed[gate.output]) return nullptr;
      reached[gate.output] = 1;
      schedule(gate.output);
    }
    for (int level = 0; level <= model.levels; level++) {
      for (size_t k = 0; k < buckets[level].size(); k++) {
        const Gate &gate = model.gates[buckets[level][k]];
        if (!fault.stem && buckets[level][k] == fault.gate) continue;
        std::vector<char> in_cone(gate.count, 0);
        for (int i = 0; i < gate.count; i++) in_cone[i] = reached[model.inputs[gate.first + i]];
        if (!passes(gate, in_cone, -1, 0)) continue;
        if (observed[gate.output]) return nullptr;
        reached[gate.output] = 1;
        schedule(gate.output);
      }
    }
    return "blocked";
  }
};

// COMMANDS
// One command a line on standard input, each answered by lines that end
// with "done".

static std::vector<std::string> read_patterns(int count) {
  std::vector<std::string> texts;
  std::string line;
  for (int i = 0; i < count; i++) {
    if (!std::getline(std::cin, line)) throw std::runtime_error("patterns cut short");
    texts.push_back(line);
  }
  return texts;
}

static int mode_of(const std::string &name) {
  if (name == "capture") return 0;
  if (name == "shift") return 1;
  throw std::runtime_error("unknown mode " + name);
}

int main(int argc, char **argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: faultsim MODEL THREADS\n");
    return 2;
  }
  try {
    Model model = read_model(argv[1]);
    Simulator simulator(model, std::max(1, std::atoi(argv[2])));
    std::vector<int> targets(model.faults.size());
    for (size_t i = 0; i < targets.size(); i++) targets[i] = i;
    std::printf("model %d nets %zu gates %d levels %d free %zu faults\ndone\n", model.nets, model.gates.size(),
                model.levels, model.free_count, model.faults.size());
    std::fflush(stdout);

    std::string line;
    while (std::getline(std::cin, line)) {
      std::istringstream words(line);
      std::string command;
      words >> command;
      if (command == "quit") break;

      if (command == "targets") {
        int count;
        words >> count;
        targets.clear();
        for (int i = 0; i < count; i++) {
          int id;
          if (!(std::cin >> id) || id < 0 || id >= int(model.faults.size())) throw std::runtime_error("bad target");
          targets.push_back(id);
        }
        std::getline(std::cin, line);
        std::printf("targets %zu\n", targets.size());

      } else if (command == "random") {
        // Blocks of random patterns with fault dropping, until a block drops
        // fewer than the given count or share of the faults left. A lane is
        // kept when it is the first to detect some fault.
        std::string mode_name;
        uint64_t seed;
        int blocks, least;
        double share;
        words >> mode_name >> seed >> blocks >> least >> share;
        int mode = mode_of(mode_name);
        Random random(seed);
        int kept = 0;
        for (int block = 0; block < blocks && !targets.empty(); block++) {
          std::vector<Word> bits(model.free_count);
          for (auto &word : bits) word = random.next();
          simulator.good(mode, bits);
          double enough = std::max<double>(least, share * targets.size());
          std::vector<Word> lanes = simulator.simulate(mode, targets, ALL);
          std::vector<int> credited(64, -1);
          std::vector<int> remaining;
          int dropped = 0;
          std::vector<std::pair<int, int>> found;
          for (size_t k = 0; k < targets.size(); k++) {
            if (lanes[k]) {
              int lane = __builtin_ctzll(lanes[k]);
              found.push_back({targets[k], lane});
              dropped++;
            } else {
              remaining.push_back(targets[k]);
            }
          }
          for (auto &item : found) {
            if (credited[item.second] < 0) {
              credited[item.second] = kept++;
              std::printf("pattern %d %s\n", credited[item.second], pattern_text(bits, item.second).c_str());
            }
            std::printf("detected %d %d\n", item.first, credited[item.second]);
          }
          targets.swap(remaining);
          std::printf("block %d dropped %d left %zu\n", block, dropped, targets.size());
          std::fflush(stdout);
          if (dropped < enough) break;
        }

      } else if (command == "simulate") {
        // Given patterns against the targets, which lose the faults detected.
        std::string mode_name;
        int count;
        words >> mode_name >> count;
        int mode = mode_of(mode_name);
        std::vector<std::string> texts = read_patterns(count);
        for (int start = 0; start < count; start += 64) {
          int size = std::min(64, count - start);
          std::vector<std::string> block(texts.begin() + start, texts.begin() + start + size);
          simulator.good(mode, parse_block(block, model.free_count));
          Word lanes = size == 64 ? ALL : ((Word(1) << size) - 1);
          std::vector<Word> found = simulator.simulate(mode, targets, lanes);
          std::vector<int> remaining;
          for (size_t k = 0; k < targets.size(); k++) {
            if (found[k]) std::printf("detected %d %d\n", targets[k], start + __builtin_ctzll(found[k]));
            else remaining.push_back(targets[k]);
          }
          targets.swap(remaining);
        }

      } else if (command == "grade") {
        // Patterns in reverse order against the targets, with dropping: a
        // pattern is kept when it is the last to detect some fault.
        int count;
        words >> count;
        std::vector<std::string> texts = read_patterns(count);
        std::vector<int> remaining = targets;
        for (int end = count; end > 0; end -= 64) {
          int start = std::max(0, end - 64);
          int size = end - start;
          std::vector<std::string> block(texts.begin() + start, texts.begin() + end);
          simulator.good(0, parse_block(block, model.free_count));
          Word lanes = size == 64 ? ALL : ((Word(1) << size) - 1);
          std::vector<Word> found = simulator.simulate(0, remaining, lanes);
          std::vector<int> left;
          std::vector<char> keep(size, 0);
          for (size_t k = 0; k < remaining.size(); k++) {
            if (found[k]) keep[63 - __builtin_clzll(found[k])] = 1;
            else left.push_back(remaining[k]);
          }
          for (int lane = 0; lane < size; lane++) {
            if (keep[lane]) std::printf("keep %d\n", start + lane);
          }
          remaining.swap(left);
        }
        std::printf("missed %zu\n", remaining.size());

      } else if (command == "structure") {
        Structure structure(model);
        std::vector<int> remaining;
        for (int id : targets) {
          const char *reason = structure.untestable(model.faults[id]);
          if (reason) std::printf("untestable %d %s\n", id, reason);
          else remaining.push_back(id);
        }
        targets.swap(remaining);

      } else if (command == "expect") {
        // Good-machine values at the capture frame's observed nets.
        int count;
        words >> count;
        std::vector<std::string> texts = read_patterns(count);
        for (int start = 0; start < count; start += 64) {
          int size = std::min(64, count - start);
          std::vector<std::string> block(texts.begin() + start, texts.begin() + start + size);
          simulator.good(0, parse_block(block, model.free_count));
          for (int lane = 0; lane < size; lane++) {
            std::string values;
            for (int net : model.observed[0]) {
              values += (simulator.one[net] >> lane) & 1 ? '1' : (simulator.zero[net] >> lane) & 1 ? '0' : 'x';
            }
            std::printf("values %s\n", values.c_str());
          }
        }

      } else {
        throw std::runtime_error("unknown command " + command);
      }
      std::printf("done\n");
      std::fflush(stdout);
    }
  } catch (const std::exception &error) {
    std::printf("error %s\n", error.what());
    std::fflush(stdout);
    return 1;
  }
  return 0;
}
