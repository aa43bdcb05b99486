// ======================================================================
// kernel.cpp  Fault simulation, SAT test generation and proofs
// ======================================================================

#include <cadical.hpp>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <memory>
#include <queue>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t u64;

enum Op { PI, STATE, MOUT, C0, C1, XSRC, BUF, NOT, AND, OR, XOR, CLK, KEEP };
enum Flag { CLOCK_FLAG = 1, TIE_FLAG = 2, ENABLE_FLAG = 4 };
enum Mode { FREE, ZERO, ONE, XVAL, CLOCK_A, CLOCK_B };
enum Class { UNDECIDED, DT, DI, UT, AU, ND, PRIOR };

static const char *CONSTRAINTS[] = {"scan_en held 0", "single clock", "non-scan flop", "sram black box",
                                    "reset held",     "input unknown", "output unobserved"};
static const int LEVELS = 7;

static void fail(const string &message) {
  fprintf(stderr, "atpg kernel: %s\n", message.c_str());
  exit(1);
}

static double now() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

// ======================================================================
// Graph
// ======================================================================

struct Graph {
  vector<uint8_t> op, flags;
  vector<int> start, fanin, arg;
  vector<int> out_start, fanout;

  int size() const { return (int)op.size(); }
  int add(int o, int f, const vector<int> &ins, int argument = -1) {
    if (start.empty()) start.push_back(0);
    op.push_back((uint8_t)o);
    flags.push_back((uint8_t)f);
    arg.push_back(argument);
    for (int item : ins) fanin.push_back(item);
    start.push_back((int)fanin.size());
    return (int)op.size() - 1;
  }
  int arity(int n) const { return start[n + 1] - start[n]; }
  const int *ins(int n) const { return &fanin[start[n]]; }
  void finish() {
    int n = size();
    vector<int> count(n + 1, 0);
    for (int item : fanin) count[item + 1]++;
    for (int i = 0; i < n; i++) count[i + 1] += count[i];
    out_start = count;
    fanout.assign(fanin.size(), 0);
    vector<int> fill(out_start.begin(), out_start.end() - 1);
    for (int node = 0; node < n; node++)
      for (int k = start[node]; k < start[node + 1]; k++) fanout[fill[fanin[k]]++] = node;
  }
};

struct Input {
  int node;
  string name, role;
};
struct Output {
  int node;
  string name, role;
};
struct Flop {
  int state, next, pulse, si, se;
  bool scan;
};
struct Macro {
  string kind;
  vector<vector<int>> groups;
};
struct Chain {
  int index, length, scan_in, scan_out;
  vector<int> cells;
};
struct Fault {
  int node, value, pre;
};

struct Base {
  Graph g;
  vector<Input> inputs;
  vector<Output> outputs;
  vector<Flop> flops;
  vector<Macro> macros;
  vector<Chain> chains;
  vector<Fault> faults;
};

static Base read_model(const string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  Base base;
  string word;
  int count;
  in >> word >> count;
  in >> word >> count;
  for (int i = 0; i < count; i++) {
    int o, f, k;
    in >> o >> f >> k;
    vector<int> ins(k);
    for (int &item : ins) in >> item;
    // Sources carry an index, not fanins
    if (o == PI || o == STATE || o == MOUT || o == CLK)
      base.g.add(o, f, {}, k ? ins[0] : -1);
    else
      base.g.add(o, f, ins);
  }
  base.g.finish();
  in >> word >> count;
  base.inputs.resize(count);
  for (auto &item : base.inputs) in >> item.node >> item.name >> item.role;
  in >> word >> count;
  base.outputs.resize(count);
  for (auto &item : base.outputs) in >> item.node >> item.name >> item.role;
  in >> word >> count;
  base.flops.resize(count);
  for (auto &item : base.flops) {
    int scan;
    in >> item.state >> item.next >> item.pulse >> item.si >> item.se >> scan;
    item.scan = scan;
  }
  in >> word >> count;
  base.macros.resize(count);
  for (auto &item : base.macros) {
    in >> item.kind;
    item.groups.resize(6);
    for (auto &group : item.groups) {
      int size;
      in >> size;
      group.resize(size);
      for (int &node : group) in >> node;
    }
  }
  in >> word >> count;
  base.chains.resize(count);
  for (auto &item : base.chains) {
    in >> item.index >> item.length >> item.scan_in >> item.scan_out;
    item.cells.resize(item.length);
    for (int &cell : item.cells) in >> cell;
  }
  in >> word >> count;
  base.faults.resize(count);
  for (auto &item : base.faults) in >> item.node >> item.value >> item.pre;
  in >> word;
  if (word != "end") fail("model file " + path + " is truncated");
  return base;
}

// ======================================================================
// Test models: one capture frame, or three frames with the RAMs
// ======================================================================

struct TestModel {
  Graph g;
  int frames = 1;
  vector<int> pi_node;             // per input
  vector<int> state_node;          // per flop, first frame
  vector<int> clock_node;          // clock roots
  vector<vector<int>> site;        // base node -> nodes
  vector<int> observe_po;          // per output, node or -1
  vector<int> observe_flop;        // per flop, final new-state node
  vector<int> macro_inputs;        // first-frame macro inputs
  vector<int> copy0;               // base node -> first-frame node
  vector<int> ram_known;           // per macro, the node that makes its read data known
};

static TestModel capture_model(const Base &base) {
  TestModel model;
  model.g = base.g;
  int n = base.g.size();
  model.site.resize(n);
  model.copy0.resize(n);
  for (int i = 0; i < n; i++) model.site[i] = {i}, model.copy0[i] = i;
  for (auto &input : base.inputs) model.pi_node.push_back(input.node);
  for (auto &flop : base.flops) model.state_node.push_back(flop.state);
  for (auto &flop : base.flops) model.observe_flop.push_back(flop.next);
  for (auto &output : base.outputs) model.observe_po.push_back(output.node);
  for (auto &macro : base.macros)
    for (int g = 0; g < 5; g++)
      for (int node : macro.groups[g])
        if (node >= 0) model.macro_inputs.push_back(node);
  return model;
}

static TestModel ram_model(const Base &base) {
  TestModel model;
  const Graph &b = base.g;
  int n = b.size();
  Graph &g = model.g;
  model.frames = 3;
  model.site.resize(n);
  vector<vector<int>> map(3, vector<int>(n, -1));
  vector<int> state_flop(n, -1), mout_macro(n, -1), mout_bit(n, -1);
  for (size_t f = 0; f < base.flops.size(); f++) state_flop[base.flops[f].state] = (int)f;
  for (size_t m = 0; m < base.macros.size(); m++) {
    auto &rd = base.macros[m].groups[5];
    for (size_t k = 0; k < rd.size(); k++) mout_macro[rd[k]] = (int)m, mout_bit[rd[k]] = (int)k;
  }
  vector<vector<int>> ram_out(base.macros.size());
  for (int frame = 0; frame < 3; frame++) {
    if (frame == 2) {
      for (size_t m = 0; m < base.macros.size(); m++) {
        auto &groups = base.macros[m].groups;
        auto at = [&](int f, int node) { return map[f][node]; };
        vector<int> cond = {at(0, groups[0][0]), at(0, groups[0][3]), at(1, groups[0][1]), at(1, groups[0][2])};
        if (groups[0].size() > 4 && groups[0][4] >= 0) cond.push_back(at(0, groups[0][4]));
        for (size_t k = 0; k < groups[1].size(); k++) {
          int x = g.add(XOR, 0, {at(0, groups[2][k]), at(1, groups[1][k])});
          cond.push_back(g.add(NOT, 0, {x}));
        }
        int all = g.add(AND, 0, cond);
        model.ram_known.push_back(all);
        for (size_t k = 0; k < groups[5].size(); k++) {
          int c = all;
          if (groups[4][k] >= 0) c = g.add(AND, 0, {all, at(0, groups[4][k])});
          ram_out[m].push_back(g.add(KEEP, 0, {c, at(0, groups[3][k])}));
        }
      }
    }
    for (int node = 0; node < n; node++) {
      int o = b.op[node];
      int result;
      if ((o == PI || o == CLK) && frame > 0) {
        result = map[0][node];
      } else if (o == STATE && frame > 0) {
        result = g.add(BUF, 0, {map[frame - 1][base.flops[state_flop[node]].next]});
      } else if (o == MOUT) {
        if (frame < 2)
          result = g.add(XSRC, 0, {});
        else
          result = g.add(BUF, 0, {ram_out[mout_macro[node]][mout_bit[node]]});
      } else {
        vector<int> ins;
        for (int k = 0; k < b.arity(node); k++) ins.push_back(map[frame][b.ins(node)[k]]);
        result = g.add(o, b.flags[node], ins, b.arg[node]);
      }
      map[frame][node] = result;
      if (!((o == PI || o == CLK) && frame > 0) && !(o == STATE && frame > 0)) model.site[node].push_back(result);
    }
  }
  g.finish();
  model.copy0 = map[0];
  for (auto &input : base.inputs) model.pi_node.push_back(map[0][input.node]);
  for (auto &flop : base.flops) model.state_node.push_back(map[0][flop.state]);
  for (auto &flop : base.flops) model.observe_flop.push_back(map[2][flop.next]);
  for (auto &output : base.outputs) model.observe_po.push_back(map[0][output.node]);
  return model;
}

// ======================================================================
// Constraint configurations
// ======================================================================

struct Config {
  vector<uint8_t> mode;     // per node of the test model (sources only)
  vector<uint8_t> observed; // per node
  vector<uint8_t> maybe_x;  // per node: an unknown source lies in its cone
  bool frames3 = false;
  void find_unknowns(const Graph &g) {
    int n = g.size();
    maybe_x.assign(n, 0);
    for (int node = 0; node < n; node++) {
      int o = g.op[node];
      if (o == XSRC || o == KEEP) maybe_x[node] = 1;
      else if (o == PI || o == STATE || o == MOUT || o == CLK) maybe_x[node] = mode[node] == XVAL;
      else
        for (int k = 0; k < g.arity(node); k++)
          if (maybe_x[g.ins(node)[k]]) maybe_x[node] = 1;
    }
  }
};

// level: number of constraints applied, LEVELS for the full test.
static Config make_config(const Base &base, const TestModel &model, int level, bool ram) {
  Config config;
  int n = model.g.size();
  config.mode.assign(n, FREE);
  config.observed.assign(n, 0);
  config.frames3 = ram;
  for (int node = 0; node < n; node++) {
    int o = model.g.op[node];
    if (o == XSRC) config.mode[node] = XVAL;
    if (o == MOUT) config.mode[node] = level >= 4 ? XVAL : FREE;
  }
  for (size_t i = 0; i < base.inputs.size(); i++) {
    int node = model.pi_node[i];
    const string &role = base.inputs[i].role;
    if (role == "scan_en")
      config.mode[node] = level >= 1 ? ZERO : FREE;
    else if (role == "test_mode")
      config.mode[node] = ram ? ONE : FREE;
    else if (role == "reset")
      config.mode[node] = level >= 5 ? ONE : FREE;
    else if (role == "unknown")
      config.mode[node] = level >= 6 ? XVAL : FREE;
  }
  int roots = 0;
  for (int node = 0; node < n; node++)
    if (model.g.op[node] == CLK) roots++;
  for (int node = 0; node < n; node++) {
    if (model.g.op[node] != CLK) continue;
    int root = model.g.arg[node];
    if (ram)
      config.mode[node] = root == 0 ? ONE : ZERO;
    else if (level >= 2 && roots == 1)
      config.mode[node] = ONE;
    else if (level >= 2)
      config.mode[node] = root == 0 ? CLOCK_A : CLOCK_B;
  }
  for (size_t f = 0; f < base.flops.size(); f++) {
    int node = model.state_node[f];
    if (!base.flops[f].scan && level >= 3) config.mode[node] = XVAL;
    if (base.flops[f].scan || level < 3) config.observed[model.observe_flop[f]] = 1;
  }
  for (size_t o = 0; o < base.outputs.size(); o++)
    if (base.outputs[o].role == "observed" || level < 7) config.observed[model.observe_po[o]] = 1;
  if (!ram && level < 4)
    for (int node : model.macro_inputs) config.observed[node] = 1;
  config.find_unknowns(model.g);
  return config;
}

// ======================================================================
// Three-valued parallel simulation
// ======================================================================

struct Val {
  u64 one, zero;
};

static inline Val eval_gate(int o, const int *ins, int k, const Val *v) {
  Val r;
  switch (o) {
  case BUF:
    return v[ins[0]];
  case NOT:
    return {v[ins[0]].zero, v[ins[0]].one};
  case AND:
    r = {~0ull, 0};
    for (int i = 0; i < k; i++) r.one &= v[ins[i]].one, r.zero |= v[ins[i]].zero;
    return r;
  case OR:
    r = {0, ~0ull};
    for (int i = 0; i < k; i++) r.one |= v[ins[i]].one, r.zero &= v[ins[i]].zero;
    return r;
  case XOR: {
    Val a = v[ins[0]], b = v[ins[1]];
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
  }
  case KEEP: {
    Val c = v[ins[0]], a = v[ins[1]];
    return {c.one & a.one, c.one & a.zero};
  }
  case C0:
    return {0, ~0ull};
  case C1:
    return {~0ull, 0};
  default:
    return {0, 0};
  }
}

// Faulty value of a gate, reading faulty fanins where stamped
static inline Val eval_faulty(const Graph &g, int node, const Val *good, const Val *bad, const int *stamp, int epoch) {
  int k = g.arity(node);
  const int *ins = g.ins(node);
  Val tmp[16];
  if (k <= 16) {
    int local[16];
    for (int i = 0; i < k; i++) {
      tmp[i] = stamp[ins[i]] == epoch ? bad[ins[i]] : good[ins[i]];
      local[i] = i;
    }
    return eval_gate(g.op[node], local, k, tmp);
  }
  vector<Val> big(k);
  vector<int> local(k);
  for (int i = 0; i < k; i++) {
    big[i] = stamp[ins[i]] == epoch ? bad[ins[i]] : good[ins[i]];
    local[i] = i;
  }
  return eval_gate(g.op[node], local.data(), k, big.data());
}

struct Pattern {
  int group = 1;     // 0 chain, 1 capture, 2 tm0, 3 ramseq
  int clock = 0;     // 0 clk_core, 1 clk_reg
  int pulses = 1;
  vector<uint8_t> pi;    // per input: 0, 1, 2 = X
  vector<uint8_t> state; // per flop, IQN value: 0, 1, 2 = X
};

static void set_val(Val &v, int bit, int value) {
  u64 m = 1ull << bit;
  v.one &= ~m, v.zero &= ~m;
  if (value == 1) v.one |= m;
  if (value == 0) v.zero |= m;
}

static int get_val(const Val &v, int bit) {
  u64 m = 1ull << bit;
  if (v.one & m) return 1;
  if (v.zero & m) return 0;
  return 2;
}

// Good simulation of up to 64 patterns
static void simulate(const Base &base, const TestModel &model, const vector<const Pattern *> &batch, vector<Val> &val) {
  const Graph &g = model.g;
  int n = g.size();
  val.assign(n, {0, 0});
  for (size_t b = 0; b < batch.size(); b++) {
    const Pattern &p = *batch[b];
    for (size_t i = 0; i < base.inputs.size(); i++) set_val(val[model.pi_node[i]], (int)b, p.pi[i]);
    for (size_t f = 0; f < base.flops.size(); f++) set_val(val[model.state_node[f]], (int)b, p.state[f]);
    for (int node = 0; node < n; node++)
      if (g.op[node] == CLK) {
        int root = g.arg[node];
        set_val(val[node], (int)b, model.frames == 3 ? (root == 0) : (root == p.clock));
      }
  }
  for (int node = 0; node < n; node++) {
    int o = g.op[node];
    if (o == PI || o == STATE || o == CLK) continue;
    if (o == MOUT || o == XSRC) {
      val[node] = {0, 0};
      continue;
    }
    val[node] = eval_gate(o, g.ins(node), g.arity(node), val.data());
  }
}

// ======================================================================
// Fault propagation
// ======================================================================

struct Scratch {
  vector<Val> bad;
  vector<int> stamp, queued;
  int epoch = 0;
  std::priority_queue<int, vector<int>, std::greater<int>> heap;
  void init(int n) {
    bad.assign(n, {0, 0});
    stamp.assign(n, 0);
    queued.assign(n, 0);
  }
};

// Detection mask of a fault over the batch
static u64 propagate(const TestModel &model, const vector<uint8_t> &observed, const vector<Val> &good, int base_node,
                     int value, bool clock, Scratch &s, u64 active) {
  const Graph &g = model.g;
  s.epoch++;
  const vector<int> &sites = model.site[base_node];
  Val forced = (value == 1 && !clock) ? Val{~0ull, 0} : Val{0, ~0ull};
  for (int node : sites) s.heap.push(node), s.queued[node] = s.epoch;
  u64 detected = 0;
  while (!s.heap.empty()) {
    int node = s.heap.top();
    s.heap.pop();
    Val f;
    bool is_site = false;
    for (int item : sites)
      if (item == node) is_site = true;
    if (is_site)
      f = forced;
    else
      f = eval_faulty(g, node, good.data(), s.bad.data(), s.stamp.data(), s.epoch);
    Val gv = good[node];
    u64 diff = ((f.one ^ gv.one) | (f.zero ^ gv.zero)) & active;
    if (!diff) continue;
    s.bad[node] = f;
    s.stamp[node] = s.epoch;
    if (observed[node]) detected |= ((gv.one & f.zero) | (gv.zero & f.one)) & active;
    for (int k = g.out_start[node]; k < g.out_start[node + 1]; k++) {
      int next = g.fanout[k];
      if (s.queued[next] != s.epoch) s.queued[next] = s.epoch, s.heap.push(next);
    }
  }
  return detected;
}

// ======================================================================
// SAT on the fault's cone, dual-rail three-valued encoding
// ======================================================================

struct SatResult {
  int status = 0; // 10 sat, 20 unsat, 0 aborted
  bool tie = false;
  bool complete = true;
  std::map<int, int> assign; // source node -> value
  int clock = -1;
};

struct Rail {
  int p, n; // literals for "is 1" and "is 0"
};

struct Workspace {
  vector<int> cone_mark, need_mark, cut;
  vector<Rail> good, bad;
  int epoch = 0;
  void fit(int n) {
    if ((int)cone_mark.size() != n) {
      cone_mark.assign(n, 0), need_mark.assign(n, 0), cut.assign(n, 0);
      good.assign(n, {0, 0}), bad.assign(n, {0, 0});
      epoch = 0;
    }
  }
};

// A probe runs the solves on the built model, for instance under a
// pattern's care bits first, and returns the last status.
typedef std::function<int(CaDiCaL::Solver &, const vector<std::pair<int, int>> &, int)> Probe;

static SatResult solve_fault(const TestModel &model, const Config &config, int base_node, int value, bool clock_fault,
                             int conflicts, int limit = 0, int budget = 0, const Probe *probe = nullptr,
                             int objective = -1) {
  thread_local Workspace w;
  const Graph &g = model.g;
  w.fit(g.size());
  int epoch = ++w.epoch;
  SatResult result;
  static const vector<int> none;
  // With an objective there is no fault: the node must be 1 in the good machine.
  const vector<int> &sites = objective >= 0 ? none : model.site[base_node];

  // Fanout cone, nearest observation points first
  vector<int> cone(sites.begin(), sites.end());
  for (int node : sites) w.cone_mark[node] = epoch;
  vector<int> outs;
  if (objective >= 0) outs.push_back(objective);
  for (size_t i = 0; i < cone.size(); i++) {
    int node = cone[i];
    if (config.observed[node] && (limit == 0 || (int)outs.size() < limit)) outs.push_back(node);
    for (int k = g.out_start[node]; k < g.out_start[node + 1]; k++) {
      int next = g.fanout[k];
      if (w.cone_mark[next] != epoch) w.cone_mark[next] = epoch, cone.push_back(next);
    }
  }
  if (outs.empty()) {
    result.status = 20;
    return result;
  }
  result.complete = limit == 0 || (int)outs.size() < limit;
  // Fanin cone of the chosen observation points, nearest first. Beyond
  // the budget a node is cut to X in both machines, which can only lose
  // tests, and every node is then encoded on two rails.
  vector<int> order;
  bool cut_any = false;
  {
    for (int node : outs)
      if (w.need_mark[node] != epoch) w.need_mark[node] = epoch, order.push_back(node);
    for (size_t i = 0; i < order.size(); i++) {
      int node = order[i];
      if (budget > 0 && (int)i >= budget) {
        w.cut[node] = epoch;
        cut_any = true;
        continue;
      }
      for (int k = 0; k < g.arity(node); k++) {
        int item = g.ins(node)[k];
        if (w.need_mark[item] != epoch) w.need_mark[item] = epoch, order.push_back(item);
      }
    }
  }
  std::sort(order.begin(), order.end());
  auto binary = [&](int node) { return !cut_any && !config.maybe_x[node]; };

  CaDiCaL::Solver solver;
  solver.set("quiet", 1);
  int vars = 1;
  int TRUE = vars++;
  solver.add(TRUE), solver.add(0);
  int clock_var = 0;
  auto fresh = [&]() { return vars++; };
  auto clause = [&](std::initializer_list<int> lits) {
    for (int l : lits) solver.add(l);
    solver.add(0);
  };
  vector<std::pair<int, int>> source_var;

  auto encode = [&](int node, bool faulty) {
    int o = g.op[node];
    int k = g.arity(node);
    const int *ins = g.ins(node);
    auto rail = [&](int item) -> Rail {
      if (faulty && w.cone_mark[item] == epoch) return w.bad[item];
      return w.good[item];
    };
    Rail r;
    switch (o) {
    case PI:
    case STATE:
    case MOUT:
    case XSRC:
    case CLK: {
      int mode = config.mode[node];
      if (o == XSRC) mode = XVAL;
      if (mode == FREE) {
        int v = fresh();
        source_var.push_back({node, v});
        r = {v, -v};
      } else if (mode == ZERO)
        r = {-TRUE, TRUE};
      else if (mode == ONE)
        r = {TRUE, -TRUE};
      else if (mode == XVAL)
        r = {-TRUE, -TRUE};
      else {
        if (!clock_var) clock_var = fresh();
        r = mode == CLOCK_A ? Rail{clock_var, -clock_var} : Rail{-clock_var, clock_var};
      }
      break;
    }
    case C0:
      r = {-TRUE, TRUE};
      if (g.flags[node] & TIE_FLAG) result.tie = true;
      break;
    case C1:
      r = {TRUE, -TRUE};
      if (g.flags[node] & TIE_FLAG) result.tie = true;
      break;
    case BUF:
      r = rail(ins[0]);
      break;
    case NOT: {
      Rail a = rail(ins[0]);
      r = {a.n, a.p};
      break;
    }
    case AND:
    case OR:
      if (binary(node)) {
        int v = fresh();
        int sign = o == AND ? 1 : -1;
        // AND: v = all inputs; OR by duality on negated literals
        for (int i = 0; i < k; i++) clause({-sign * v, sign * rail(ins[i]).p});
        for (int i = 0; i < k; i++) solver.add(-sign * rail(ins[i]).p);
        solver.add(sign * v), solver.add(0);
        r = {v, -v};
        break;
      } else {
      // AND: p = all p, n = any n; OR is the dual
      int all = fresh(), any = fresh();
      for (int i = 0; i < k; i++) {
        Rail a = rail(ins[i]);
        clause({-all, o == AND ? a.p : a.n});
        clause({any, -(o == AND ? a.n : a.p)});
      }
      for (int i = 0; i < k; i++) {
        Rail a = rail(ins[i]);
        solver.add(-(o == AND ? a.p : a.n));
      }
      solver.add(all), solver.add(0);
      for (int i = 0; i < k; i++) {
        Rail a = rail(ins[i]);
        solver.add(o == AND ? a.n : a.p);
      }
      solver.add(-any), solver.add(0);
      r = o == AND ? Rail{all, any} : Rail{any, all};
      break;
      }
    case XOR: {
      Rail a = rail(ins[0]), b = rail(ins[1]);
      if (binary(node)) {
        int v = fresh();
        clause({-v, a.p, b.p});
        clause({-v, -a.p, -b.p});
        clause({v, -a.p, b.p});
        clause({v, a.p, -b.p});
        r = {v, -v};
        break;
      }
      int p = fresh(), n = fresh();
      clause({-p, a.p, a.n});
      clause({-p, a.p, b.p});
      clause({-p, b.n, a.n});
      clause({-p, b.n, b.p});
      clause({p, -a.p, -b.n});
      clause({p, -a.n, -b.p});
      clause({-n, a.p, a.n});
      clause({-n, a.p, b.n});
      clause({-n, b.p, a.n});
      clause({-n, b.p, b.n});
      clause({n, -a.p, -b.p});
      clause({n, -a.n, -b.n});
      r = {p, n};
      break;
    }
    case KEEP: {
      Rail c = rail(ins[0]), a = rail(ins[1]);
      int p = fresh(), n = fresh();
      clause({-p, c.p});
      clause({-p, a.p});
      clause({p, -c.p, -a.p});
      clause({-n, c.p});
      clause({-n, a.n});
      clause({n, -c.p, -a.n});
      r = {p, n};
      break;
    }
    default:
      fail("unknown operation in a cone");
    }
    (faulty ? w.bad : w.good)[node] = r;
  };

  for (int node : order) {
    if (w.cut[node] == epoch) {
      w.good[node] = w.bad[node] = Rail{-TRUE, -TRUE};
      continue;
    }
    encode(node, false);
  }
  for (int node : order) {
    if (w.cone_mark[node] != epoch || w.cut[node] == epoch) continue;
    bool is_site = std::find(sites.begin(), sites.end(), node) != sites.end();
    if (is_site) {
      int v = clock_fault ? 0 : value;
      w.bad[node] = v ? Rail{TRUE, -TRUE} : Rail{-TRUE, TRUE};
    } else {
      encode(node, true);
    }
  }
  if (objective >= 0) {
    solver.add(w.good[objective].p), solver.add(0);
    outs.clear();
  }
  vector<int> miter;
  for (int node : outs) {
    Rail a = w.good[node], b = w.bad[node];
    int d = fresh();
    int x = fresh(), y = fresh();
    clause({-x, a.p});
    clause({-x, b.n});
    clause({-y, a.n});
    clause({-y, b.p});
    clause({-d, x, y});
    miter.push_back(d);
  }
  if (objective < 0) {
    for (int d : miter) solver.add(d);
    solver.add(0);
  }
  int status;
  if (probe) {
    status = (*probe)(solver, source_var, clock_var);
  } else {
    if (conflicts > 0) solver.limit("conflicts", conflicts);
    status = solver.solve();
  }
  result.status = status;
  if (status == 10) {
    for (auto &item : source_var) result.assign[item.first] = solver.val(item.second) > 0 ? 1 : 0;
    if (clock_var) result.clock = solver.val(clock_var) > 0 ? 0 : 1;
  }
  return result;
}

// ======================================================================
// Chain test
// ======================================================================

struct Stream {
  vector<u64> one, zero;
};

static inline int inv3(int v) { return v == 2 ? 2 : 1 - v; }

struct ChainTest {
  const Base &base;
  int cycles = 0, longest = 0;
  vector<int> value;                           // shift value of every node: 0, 1, 2
  vector<char> in_shift;                       // node in a cone the shift reads
  vector<int> si_of, se_of, pulse_of, out_of;  // node -> flop or chain
  vector<int> flop_chain, flop_position;
  vector<Stream> scan_in, good_out;
  vector<vector<Stream>> good_after;           // per chain and cell, IQN stream
  vector<vector<std::pair<int, int>>> table;   // per chain and cell, IQN from the source
  vector<std::pair<int, int>> out_table;

  explicit ChainTest(const Base &b) : base(b) {}

  // Inputs held through the chain test: resets inactive, other functional inputs 0
  static int shift_input(const Input &input) {
    if (input.name.rfind("scan_in", 0) == 0 || input.role == "unknown") return 2;
    if (input.role == "scan_en" || input.role == "test_mode" || input.role == "reset") return 1;
    if (input.role == "clock") return 0;
    return input.name.rfind("rst", 0) == 0 ? 1 : 0;
  }

  int words() const { return (cycles + 63) / 64; }

  static int gate3(int o, const vector<int> &in) {
    int ones = 0, zeros = 0, xs = 0;
    for (int v : in) (v == 1 ? ones : v == 0 ? zeros : xs)++;
    switch (o) {
    case BUF: return in[0];
    case NOT: return inv3(in[0]);
    case AND: return zeros ? 0 : (xs ? 2 : 1);
    case OR: return ones ? 1 : (xs ? 2 : 0);
    case XOR: return xs ? 2 : (in[0] ^ in[1]);
    default: return 2;
    }
  }

  int eval_node(int node, const std::map<int, int> &fixed, std::map<int, int> &memo) const {
    auto hit = fixed.find(node);
    if (hit != fixed.end()) return hit->second;
    auto seen = memo.find(node);
    if (seen != memo.end()) return seen->second;
    const Graph &g = base.g;
    int o = g.op[node];
    int result;
    if (o == PI || o == CLK || o == STATE || o == MOUT || o == XSRC || o == C0 || o == C1 || !in_shift[node])
      result = value[node];
    else {
      vector<int> in(g.arity(node));
      for (int i = 0; i < g.arity(node); i++) in[i] = eval_node(g.ins(node)[i], fixed, memo);
      result = gate3(o, in);
    }
    memo[node] = result;
    return result;
  }

  int sink_value(int sink, int fault_node, int fault_value, int source, int source_value) const {
    std::map<int, int> fixed, memo;
    if (source >= 0) fixed[source] = source_value;
    if (fault_node >= 0) fixed[fault_node] = fault_value;
    return eval_node(sink, fixed, memo);
  }

  Stream blank() const {
    Stream s;
    s.one.assign(words(), 0);
    s.zero.assign(words(), 0);
    return s;
  }
  static void put(Stream &s, int t, int v) {
    u64 m = 1ull << (t & 63);
    if (v == 1) s.one[t >> 6] |= m;
    if (v == 0) s.zero[t >> 6] |= m;
  }
  static void put_x(Stream &s, int t) {
    u64 m = 1ull << (t & 63);
    s.one[t >> 6] &= ~m, s.zero[t >> 6] &= ~m;
  }
  static int get(const Stream &s, int t) {
    u64 m = 1ull << (t & 63);
    if (s.one[t >> 6] & m) return 1;
    if (s.zero[t >> 6] & m) return 0;
    return 2;
  }
  // Stream mapped by a table over 0 and 1, delayed by one cycle if asked
  Stream apply(const Stream &in, int low, int high, bool delay) const {
    Stream out = blank();
    int w = words();
    vector<u64> one(w), zero(w);
    for (int i = 0; i < w; i++) {
      u64 o = 0, z = 0;
      u64 a1 = in.one[i], a0 = in.zero[i];
      u64 ax = ~(a1 | a0);
      if (low == 1) o |= a0;
      if (low == 0) z |= a0;
      if (high == 1) o |= a1;
      if (high == 0) z |= a1;
      if (low == high && low != 2) {
        if (low == 1) o |= ax;
        else z |= ax;
      }
      one[i] = o, zero[i] = z;
    }
    if (!delay) {
      out.one = one, out.zero = zero;
    } else {
      for (int i = w - 1; i >= 0; i--) {
        out.one[i] = (one[i] << 1) | (i ? one[i - 1] >> 63 : 0);
        out.zero[i] = (zero[i] << 1) | (i ? zero[i - 1] >> 63 : 0);
      }
    }
    trim(out);
    return out;
  }
  void trim(Stream &s) const {
    int extra = words() * 64 - cycles;
    if (extra > 0) {
      u64 mask = ~0ull >> extra;
      s.one.back() &= mask, s.zero.back() &= mask;
    }
  }

  void setup() {
    const Graph &g = base.g;
    int n = g.size();
    value.assign(n, 2);
    for (auto &input : base.inputs)
      if (input.role == "scan_en" || input.role == "test_mode") value[input.node] = 1;
    for (int node = 0; node < n; node++) {
      int o = g.op[node];
      if (o == CLK) value[node] = 1;
      else if (o == C0) value[node] = 0;
      else if (o == C1) value[node] = 1;
      else if (o == PI || o == STATE || o == MOUT || o == XSRC) continue;
      else {
        vector<int> in(g.arity(node));
        for (int i = 0; i < g.arity(node); i++) in[i] = value[g.ins(node)[i]];
        value[node] = gate3(o, in);
      }
    }
    si_of.assign(n, -1), se_of.assign(n, -1), pulse_of.assign(n, -1), out_of.assign(n, -1);
    flop_chain.assign(base.flops.size(), -1), flop_position.assign(base.flops.size(), -1);
    in_shift.assign(n, 0);
    vector<int> roots;
    for (size_t c = 0; c < base.chains.size(); c++) {
      auto &chain = base.chains[c];
      longest = std::max(longest, chain.length);
      for (int p = 0; p < chain.length; p++) {
        int f = chain.cells[p];
        flop_chain[f] = (int)c, flop_position[f] = p;
        auto &flop = base.flops[f];
        si_of[flop.si] = f, se_of[flop.se] = f, pulse_of[flop.pulse] = f;
        roots.push_back(flop.si), roots.push_back(flop.se), roots.push_back(flop.pulse);
      }
      out_of[chain.scan_out] = (int)c;
      roots.push_back(chain.scan_out);
    }
    while (!roots.empty()) {
      int node = roots.back();
      roots.pop_back();
      if (in_shift[node]) continue;
      in_shift[node] = 1;
      if (g.op[node] == STATE) continue;
      // A clock gate's enable is overridden by its test pin in shift.
      for (int k = (g.flags[node] & ENABLE_FLAG) ? 1 : 0; k < g.arity(node); k++) roots.push_back(g.ins(node)[k]);
    }
    cycles = 2 * longest;

    // Good streams: 0011 shifted in, the unload shifts in unknowns
    scan_in.resize(base.chains.size());
    good_out.resize(base.chains.size());
    good_after.resize(base.chains.size());
    table.resize(base.chains.size());
    out_table.resize(base.chains.size());
    for (size_t c = 0; c < base.chains.size(); c++) {
      auto &chain = base.chains[c];
      Stream s = blank();
      for (int i = 0; i < chain.length; i++) put(s, longest - chain.length + i, (i % 4) >= 2 ? 1 : 0);
      scan_in[c] = s;
      int source = chain.scan_in;
      for (int p = 0; p < chain.length; p++) {
        auto &flop = base.flops[chain.cells[p]];
        int low = inv3(sink_value(flop.si, -1, 0, source, 0));
        int high = inv3(sink_value(flop.si, -1, 0, source, 1));
        if (value[flop.se] != 1 || value[flop.pulse] != 1 || low == 2 || high == 2 || low == high)
          fail("scan cell " + std::to_string(chain.cells[p]) + " does not shift");
        table[c].push_back({low, high});
        s = apply(s, low, high, true);
        good_after[c].push_back(s);
        source = flop.state;
      }
      out_table[c] = {sink_value(chain.scan_out, -1, 0, source, 0), sink_value(chain.scan_out, -1, 0, source, 1)};
      good_out[c] = apply(s, out_table[c].first, out_table[c].second, false);
    }
  }

  // Load in Q states of the chain pattern
  int load_state(int c, int p) const {
    int iqn = get(good_after[c][p], longest);
    return inv3(iqn);
  }

  // Stream of a node over the shift, with the fault applied. A scan
  // cell at or after the first affected position of its chain is X,
  // except the cells whose faulty streams are already known.
  Stream stream_eval(int root, int fault_node, int fault_value, const std::map<int, int> &first,
                     const std::map<int, const Stream *> &known) const {
    const Graph &g = base.g;
    std::unordered_map<int, int> slot;
    vector<Stream> values;
    vector<std::pair<int, bool>> stack = {{root, false}};
    Stream ones = blank(), zeros = blank(), unknown = blank();
    for (int i = 0; i < words(); i++) ones.one[i] = ~0ull, zeros.zero[i] = ~0ull;
    trim(ones), trim(zeros);
    while (!stack.empty()) {
      auto [node, expanded] = stack.back();
      stack.pop_back();
      if (slot.count(node)) continue;
      int o = g.op[node];
      Stream result;
      if (node == fault_node) {
        result = fault_value ? ones : zeros;
      } else if (o == STATE) {
        auto hit = known.find(node);
        int f = g.arg[node];
        if (hit != known.end())
          result = *hit->second;
        else if (flop_chain[f] < 0)
          result = unknown;
        else {
          auto limit = first.find(flop_chain[f]);
          bool masked = limit != first.end() && flop_position[f] >= limit->second;
          result = masked ? unknown : good_after[flop_chain[f]][flop_position[f]];
        }
      } else if (o == PI) {
        // The chain pattern's inputs hold through its load; the unload
        // overlaps the next load, whose inputs are not known here.
        int v = value[node] != 2 ? value[node] : shift_input(base.inputs[g.arg[node]]);
        result = v == 1 ? ones : v == 0 ? zeros : unknown;
        if (value[node] == 2 && v != 2)
          for (int t = longest; t < cycles; t++) put_x(result, t);
      } else if (o == CLK || o == C0 || o == C1 || o == MOUT || o == XSRC) {
        result = value[node] == 1 ? ones : value[node] == 0 ? zeros : unknown;
      } else if (!expanded) {
        stack.push_back({node, true});
        for (int k = 0; k < g.arity(node); k++)
          if (!slot.count(g.ins(node)[k])) stack.push_back({g.ins(node)[k], false});
        continue;
      } else {
        result = blank();
        int k = g.arity(node);
        vector<const Stream *> sources(k);
        for (int j = 0; j < k; j++) sources[j] = &values[slot[g.ins(node)[j]]];
        vector<Val> in(k);
        vector<int> local(k);
        for (int j = 0; j < k; j++) local[j] = j;
        for (int i = 0; i < words(); i++) {
          for (int j = 0; j < k; j++) in[j] = {sources[j]->one[i], sources[j]->zero[i]};
          Val r = eval_gate(o, local.data(), k, in.data());
          result.one[i] = r.one, result.zero[i] = r.zero;
        }
        trim(result);
      }
      slot[node] = (int)values.size();
      values.push_back(result);
    }
    return values[slot[root]];
  }

  // Stream delayed by k cycles, inverted if asked
  Stream delay(const Stream &in, int k, bool invert) const {
    Stream out = blank();
    int w = words(), whole = k / 64, bits = k % 64;
    const vector<u64> &one = invert ? in.zero : in.one, &zero = invert ? in.one : in.zero;
    for (int i = w - 1; i >= 0; i--) {
      int j = i - whole;
      if (j < 0) continue;
      u64 lo1 = j > 0 && bits ? one[j - 1] >> (64 - bits) : 0;
      u64 lo0 = j > 0 && bits ? zero[j - 1] >> (64 - bits) : 0;
      out.one[i] = (one[j] << bits) | lo1;
      out.zero[i] = (zero[j] << bits) | lo0;
    }
    trim(out);
    return out;
  }

  bool detects(int fault_node, int fault_value, bool clock) const {
    if (!in_shift[fault_node]) return false;
    const Graph &g = base.g;
    int fv = clock ? 0 : fault_value;
    // A node held at the stuck value through the shift changes nothing
    if (!clock && value[fault_node] == fv) return false;
    // Shift sinks reached from the fault
    std::map<int, vector<int>> hits;  // chain -> affected positions
    vector<char> out_hit(base.chains.size(), 0);
    vector<int> stack = {fault_node};
    std::unordered_map<int, int> visited;
    while (!stack.empty()) {
      int node = stack.back();
      stack.pop_back();
      if (visited.count(node) || !in_shift[node]) continue;
      visited[node] = 1;
      for (int f : {si_of[node], se_of[node], pulse_of[node]})
        if (f >= 0) hits[flop_chain[f]].push_back(flop_position[f]);
      if (out_of[node] >= 0) out_hit[out_of[node]] = 1, hits[out_of[node]];
      for (int k = g.out_start[node]; k < g.out_start[node + 1]; k++) {
        int next = g.fanout[k];
        if (g.op[next] != STATE) stack.push_back(next);
      }
    }
    std::map<int, int> first;
    for (auto &item : hits) {
      auto &positions = item.second;
      std::sort(positions.begin(), positions.end());
      positions.erase(std::unique(positions.begin(), positions.end()), positions.end());
      first[item.first] = positions.empty() ? base.chains[item.first].length : positions[0];
    }
    for (auto &item : hits) {
      int c = item.first;
      auto &chain = base.chains[c];
      const vector<int> &positions = item.second;
      std::map<int, std::pair<int, int>> control;  // position -> SE and pulse with the fault
      int start = first[c];
      for (int p : positions) {
        auto &flop = base.flops[chain.cells[p]];
        int se = sink_value(flop.se, fault_node, fv, -1, 0);
        int pulse = sink_value(flop.pulse, fault_node, fv, -1, 0);
        control[p] = {se, pulse};
        // A cell that never reads its scan input starts the faulty part afresh
        if (pulse == 0 || (pulse == 1 && se == 0)) start = p;
      }
      Stream s = start == 0 ? scan_in[c] : good_after[c][start - 1];
      std::map<int, Stream> faulty;  // streams of the affected cells from the start
      size_t next = std::lower_bound(positions.begin(), positions.end(), start) - positions.begin();
      int pending = 0;
      bool invert = false;
      for (int p = start; p < chain.length; p++) {
        if (!(next < positions.size() && positions[next] == p)) {
          pending++;
          invert ^= table[c][p].first == 1;
          continue;
        }
        if (pending) s = delay(s, pending, invert), pending = 0, invert = false;
        int source = p == 0 ? chain.scan_in : base.flops[chain.cells[p - 1]].state;
        next++;
        auto &flop = base.flops[chain.cells[p]];
        int se = control[p].first;
        int pulse = control[p].second;
        if (se == 1 && pulse == 1) {
          int low = inv3(sink_value(flop.si, fault_node, fv, source, 0));
          int high = inv3(sink_value(flop.si, fault_node, fv, source, 1));
          s = apply(s, low, high, true);
        } else if (pulse == 0) {
          s = blank();
        } else {
          // The cell reads its D pin or an open gate: follow both over the shift
          std::map<int, const Stream *> known;
          for (auto &item : faulty) known[item.first] = &item.second;
          if (p > 0) known[source] = &s;
          Stream following = stream_eval(flop.next, fault_node, fv, first, known);
          if (pulse == 1) {
            s = apply(following, 0, 1, true);
          } else {
            Stream pulses = stream_eval(flop.pulse, fault_node, fv, first, known);
            Stream held = blank();
            int state = 2;
            for (int t = 0; t + 1 < cycles; t++) {
              int go = get(pulses, t), d = get(following, t);
              state = go == 1 ? d : go == 0 ? state : (d == state ? d : 2);
              put(held, t + 1, state);
            }
            s = held;
          }
        }
        faulty[flop.state] = s;
      }
      if (pending) s = delay(s, pending, invert);
      int source = base.flops[chain.cells[chain.length - 1]].state;
      int low = out_table[c].first, high = out_table[c].second;
      if (out_hit[c]) {
        low = sink_value(chain.scan_out, fault_node, fv, source, 0);
        high = sink_value(chain.scan_out, fault_node, fv, source, 1);
      }
      Stream out = apply(s, low, high, false);
      const Stream &good = good_out[c];
      for (int i = 0; i < words(); i++)
        if ((good.one[i] & out.zero[i]) | (good.zero[i] & out.one[i])) return true;
    }
    return false;
  }
};

// ======================================================================
// Driver
// ======================================================================

struct Options {
  string model, out, ram = "on";
  int threads = 6, conflicts = 300, proof_conflicts = 1000, seed = 1;
  int random_batches = 400;
  int ram_conflicts = 3000;
  int ram_calls = 0;
  int ram_fills = 128;
  int lane_targets = 0; // targets per lane in a wave; 0 takes 256, or 64 in RAM sequences
  string seeds, prior, copies;
};

struct Result {
  int cls = UNDECIDED;
  string cause = "-";
  int pattern = -1;
  bool bb_detected = false;
};

template <typename F> static void parallel(int threads, int count, F body) {
  vector<std::thread> pool;
  std::atomic<int> next(0);
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t]() {
      for (;;) {
        int i = next.fetch_add(1);
        if (i >= count) break;
        body(t, i);
      }
    });
  for (auto &th : pool) th.join();
}

int main(int argc, char **argv) {
  Options opt;
  for (int i = 1; i < argc; i++) {
    string a = argv[i];
    auto next = [&]() {
      if (i + 1 >= argc) fail("option " + a + " needs a value");
      return string(argv[++i]);
    };
    if (a == "--model") opt.model = next();
    else if (a == "--out") opt.out = next();
    else if (a == "--threads") opt.threads = std::stoi(next());
    else if (a == "--conflicts") opt.conflicts = std::stoi(next());
    else if (a == "--proof-conflicts") opt.proof_conflicts = std::stoi(next());
    else if (a == "--seed") opt.seed = std::stoi(next());
    else if (a == "--ram") opt.ram = next();
    else if (a == "--random-batches") opt.random_batches = std::stoi(next());
    else if (a == "--ram-conflicts") opt.ram_conflicts = std::stoi(next());
    else if (a == "--ram-calls") opt.ram_calls = std::stoi(next());
    else if (a == "--ram-fills") opt.ram_fills = std::stoi(next());
    else if (a == "--lane-targets") opt.lane_targets = std::stoi(next());
    else if (a == "--seeds") opt.seeds = next();
    else if (a == "--prior") opt.prior = next();
    else if (a == "--copies") opt.copies = next();
    else fail("unknown option " + a);
  }
  if (opt.model.empty() || opt.out.empty()) fail("--model and --out are required");
  double t0 = now();
  Base base = read_model(opt.model);
  printf("kernel: %d nodes, %zu flops, %zu faults classes, read in %.1f s\n", base.g.size(), base.flops.size(),
         base.faults.size(), now() - t0);
  fflush(stdout);
  std::map<string, double> phase_time;
  bool has_test_mode = false;
  for (auto &input : base.inputs)
    if (input.role == "test_mode") has_test_mode = true;

  int count = (int)base.faults.size();
  vector<Result> results(count);
  for (int i = 0; i < count; i++) {
    if (base.faults[i].pre == 1) results[i].cls = UT, results[i].cause = "tied";
    if (base.faults[i].pre == 2) results[i].cls = UT, results[i].cause = "unused";
  }
  auto clock_fault = [&](int i) { return (base.g.flags[base.faults[i].node] & CLOCK_FLAG) != 0; };

  // Chain test
  double t = now();
  vector<Pattern> patterns;
  ChainTest chain(base);
  chain.setup();
  {
    Pattern p;
    p.group = 0, p.pulses = 0, p.clock = -1;
    patterns.push_back(p);
    vector<char> di(count, 0);
    parallel(opt.threads, count, [&](int, int i) {
      if (results[i].cls != UNDECIDED) return;
      if (chain.detects(base.faults[i].node, base.faults[i].value, clock_fault(i))) di[i] = 1;
    });
    int found = 0;
    for (int i = 0; i < count; i++)
      if (di[i]) results[i].cls = DI, results[i].pattern = 0, found++;
    phase_time["chain test"] = now() - t;
    printf("kernel: chain test detects %d classes in %.1f s\n", found, now() - t);
    fflush(stdout);
  }

  // Claims carried over from the partition: untestable there means
  // untestable in every copy, whose inputs are less free and whose
  // outputs are observed only through the top.
  vector<int> known_unsat(count, LEVELS);
  if (!opt.prior.empty()) {
    std::ifstream in(opt.prior);
    if (!in) fail("cannot read " + opt.prior);
    string kind, what;
    int carried = 0;
    for (int i = 0; i < count; i++) {
      if (!(in >> kind >> what)) fail("prior file is short");
      if (results[i].cls != UNDECIDED || kind == "-") continue;
      if (kind == "U") results[i].cls = UT, results[i].cause = what, carried++;
      else if (kind == "A") results[i].cls = PRIOR, known_unsat[i] = std::stoi(what), carried++;
    }
    printf("kernel: %d classes carried over as untestable\n", carried);
  }

  // Copies of one partition cell in the top's eight partitions, and the
  // inputs of the top that feed each copy alike: a solved cube's bits
  // are repeated in the other copies where the cube leaves them free,
  // so that one cube can show the same fault in every copy. Free bits
  // are random otherwise, so the target's own detection does not change.
  // Slots are the inputs, then the flops; only free inputs and scan
  // flops take part.
  const int input_slots = (int)base.inputs.size();
  vector<vector<int>> twins(base.inputs.size() + base.flops.size());
  if (!opt.copies.empty()) {
    std::ifstream in(opt.copies);
    if (!in) fail("cannot read " + opt.copies);
    std::map<int, vector<int>> members;
    for (size_t slot = 0; slot < twins.size(); slot++) {
      int key;
      if (!(in >> key)) fail("copies file is short");
      bool open = slot < base.inputs.size() ? base.inputs[slot].role == "free" : base.flops[slot - input_slots].scan;
      if (key >= 0 && open) members[key].push_back((int)slot);
    }
    int extra;
    if (in >> extra) fail("copies file is long");
    size_t paired = 0;
    for (auto &item : members)
      for (int slot : item.second)
        for (int other : item.second)
          if (other != slot) twins[slot].push_back(other), paired++;
    printf("kernel: %zu copy pairs among %zu groups of inputs and flops\n", paired, members.size());
  }

  bool has_clock[2] = {false, false};
  for (int node = 0; node < base.g.size(); node++)
    if (base.g.op[node] == CLK) has_clock[base.g.arg[node]] = true;

  // Capture model and its full constraints
  TestModel capture = capture_model(base);
  Config full = make_config(base, capture, LEVELS, false);
  std::mt19937_64 rng(opt.seed);

  auto random_pattern = [&](std::mt19937_64 &r, int group) {
    Pattern p;
    p.group = group;
    p.pulses = group == 3 ? 3 : 1;
    p.clock = group == 3 ? 0 : (int)(r() & 1);
    if (!has_clock[p.clock]) p.clock = 1 - p.clock;
    p.pi.assign(base.inputs.size(), 2);
    p.state.assign(base.flops.size(), 2);
    for (size_t i = 0; i < base.inputs.size(); i++) {
      const string &role = base.inputs[i].role;
      if (role == "free") p.pi[i] = r() & 1;
      else if (role == "scan_en") p.pi[i] = 0;
      else if (role == "test_mode") p.pi[i] = group == 2 ? 0 : 1;
      else if (role == "clock") p.pi[i] = 0;
      else if (role == "reset") p.pi[i] = 1;
      else p.pi[i] = 2;
    }
    for (size_t f = 0; f < base.flops.size(); f++)
      if (base.flops[f].scan) p.state[f] = r() & 1;
    return p;
  };

  // Fault-simulate a batch against the given faults; returns detections per pattern slot
  vector<Scratch> scratch(opt.threads);
  auto fault_sim = [&](const TestModel &model, const Config &config, vector<Pattern *> &batch, vector<int> &targets,
                       vector<int> &first) {
    vector<const Pattern *> view(batch.begin(), batch.end());
    vector<Val> good;
    simulate(base, model, view, good);
    for (auto &s : scratch)
      if ((int)s.bad.size() != model.g.size()) s.init(model.g.size());
    u64 active = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
    first.assign(targets.size(), -1);
    parallel(opt.threads, (int)targets.size(), [&](int th, int k) {
      int i = targets[k];
      u64 mask = propagate(model, config.observed, good, base.faults[i].node, base.faults[i].value, clock_fault(i),
                           scratch[th], active);
      if (mask) first[k] = __builtin_ctzll(mask);
    });
  };

  auto remaining = [&]() {
    vector<int> list;
    for (int i = 0; i < count; i++)
      if (results[i].cls == UNDECIDED) list.push_back(i);
    return list;
  };

  vector<Pattern> kept;

  // Seed patterns, kept where they detect a fault left
  vector<Pattern> seed_capture, seed_ram;
  if (!opt.seeds.empty()) {
    std::ifstream in(opt.seeds);
    if (!in) fail("cannot read " + opt.seeds);
    string group, clock, pi, states;
    while (in >> group >> clock >> pi >> states) {
      if (pi.size() != base.inputs.size() || states.size() != base.flops.size()) fail("seed pattern of the wrong size");
      Pattern p;
      p.group = group == "ramseq" ? 3 : group == "tm0" ? 2 : 1;
      p.pulses = p.group == 3 ? 3 : 1;
      p.clock = clock == "clk_reg" ? 1 : 0;
      for (char c : pi) p.pi.push_back(c == '0' ? 0 : c == '1' ? 1 : 2);
      for (char c : states) p.state.push_back(c == '0' ? 1 : c == '1' ? 0 : 2);
      (p.group == 3 ? seed_ram : seed_capture).push_back(p);
    }
  }
  auto apply_seeds = [&](const TestModel &model, const Config &config, vector<Pattern> &seeds, const char *label) {
    int found = 0;
    for (size_t b0 = 0; b0 < seeds.size(); b0 += 64) {
      vector<Pattern *> view;
      for (size_t b = b0; b < std::min(seeds.size(), b0 + 64); b++) view.push_back(&seeds[b]);
      vector<int> targets = remaining();
      if (targets.empty()) break;
      vector<int> first;
      fault_sim(model, config, view, targets, first);
      vector<int> index(view.size(), -1);
      for (size_t k = 0; k < targets.size(); k++)
        if (first[k] >= 0) {
          if (index[first[k]] < 0) index[first[k]] = (int)kept.size(), kept.push_back(*view[first[k]]);
          results[targets[k]].cls = DT, results[targets[k]].pattern = index[first[k]], found++;
        }
    }
    printf("kernel: %zu %s seed patterns detect %d, %zu patterns\n", seeds.size(), label, found, kept.size());
    fflush(stdout);
  };
  t = now();
  if (!seed_capture.empty()) apply_seeds(capture, full, seed_capture, "capture");
  phase_time["seeds"] = now() - t;

  // Random patterns
  t = now();
  {
    int groups_random = has_test_mode ? 2 : 1;
    for (int round = 0; round < opt.random_batches; round++) {
      vector<int> targets = remaining();
      if (targets.empty()) break;
      vector<Pattern> batch;
      for (int b = 0; b < 64; b++) batch.push_back(random_pattern(rng, (groups_random == 2 && (b & 7) == 7) ? 2 : 1));
      vector<Pattern *> view;
      for (auto &p : batch) view.push_back(&p);
      vector<int> first;
      fault_sim(capture, full, view, targets, first);
      vector<int> useful(64, 0);
      int found = 0;
      for (size_t k = 0; k < targets.size(); k++)
        if (first[k] >= 0) useful[first[k]]++, found++;
      vector<int> index(64, -1);
      for (int b = 0; b < 64; b++)
        if (useful[b]) {
          index[b] = (int)kept.size();
          kept.push_back(batch[b]);
        }
      for (size_t k = 0; k < targets.size(); k++)
        if (first[k] >= 0) {
          results[targets[k]].cls = DT;
          results[targets[k]].pattern = index[first[k]];
        }
      printf("kernel: random batch %d detects %d, %zu left, %zu patterns\n", round, found, targets.size() - found,
             kept.size());
      fflush(stdout);
      if (found < (int)targets.size() / 5000 + 2) break;
    }
  }
  phase_time["random"] = now() - t;

  // Deterministic generation with dynamic compaction. Targets are dealt
  // round robin to a fixed number of lanes; each lane fills its own
  // patterns in order, trying a target under an open pattern's care bits
  // before it opens a new one, so the result does not depend on threads.
  t = now();
  std::vector<char> unsat(count, 0), aborted(count, 0), tie(count, 0);
  struct Cube {
    vector<int8_t> spec;
    int clock = -1;
    vector<int> owners;
  };
  auto deterministic = [&](const TestModel &model, const Config &config, int group_hint, const vector<int> &list,
                           bool record_unsat, const char *label, int max_calls) {
    // RAM sequences come in smaller waves, so that each wave's patterns
    // drop faults before the next, costlier, solves.
    const int lanes = 16, merge_conflicts = 50;
    const int per_lane = opt.lane_targets > 0 ? opt.lane_targets : config.frames3 ? 64 : 256;
    const int open_limit = config.frames3 ? 2 : 8;
    const int inputs = (int)base.inputs.size();
    const int slots = inputs + (int)base.flops.size();
    vector<int> slot_of(model.g.size(), -1);
    for (int in = 0; in < inputs; in++) slot_of[model.pi_node[in]] = in;
    for (size_t f = 0; f < base.flops.size(); f++) slot_of[model.state_node[f]] = inputs + (int)f;
    size_t position = 0;
    int made = 0, calls = 0;
    while (position < list.size() && (max_calls == 0 || calls < max_calls)) {
      vector<vector<int>> lane(lanes);
      int taken = 0;
      while (position < list.size() && taken < lanes * per_lane && (max_calls == 0 || calls < max_calls)) {
        int i = list[position++];
        if (results[i].cls != UNDECIDED) continue;
        lane[taken % lanes].push_back(i);
        taken++, calls++;
      }
      if (!taken) continue;
      vector<vector<Cube>> cubes(lanes);
      parallel(opt.threads, lanes, [&](int, int l) {
        vector<Cube> &done = cubes[l];
        vector<Cube> open;
        for (int i : lane[l]) {
          int chosen = -1;
          int conflicts = config.frames3 ? opt.ram_conflicts : opt.conflicts;
          Probe probe = [&](CaDiCaL::Solver &solver, const vector<std::pair<int, int>> &vars, int clock_var) {
            for (int c = (int)open.size() - 1; c >= 0; c--) {
              Cube &cube = open[c];
              for (auto &item : vars) {
                int slot = slot_of[item.first];
                if (slot >= 0 && cube.spec[slot] >= 0) solver.assume(cube.spec[slot] ? item.second : -item.second);
              }
              if (clock_var && cube.clock >= 0) solver.assume(cube.clock == 0 ? clock_var : -clock_var);
              solver.limit("conflicts", merge_conflicts);
              if (solver.solve() == 10) {
                chosen = c;
                return 10;
              }
            }
            chosen = -1;
            solver.limit("conflicts", conflicts);
            return solver.solve();
          };
          SatResult answer = solve_fault(model, config, base.faults[i].node, base.faults[i].value, clock_fault(i),
                                         conflicts, 4, 0, &probe);
          if (answer.status == 20 && !answer.complete && !config.frames3) {
            chosen = -1;
            answer = solve_fault(model, config, base.faults[i].node, base.faults[i].value, clock_fault(i), conflicts);
          }
          if (answer.status == 20) {
            if (record_unsat) unsat[i] = 1;
            tie[i] = answer.tie;
            continue;
          }
          if (answer.status != 10) {
            aborted[i] = 1;
            continue;
          }
          if (chosen < 0) {
            if ((int)open.size() == open_limit) {
              done.push_back(open.front());
              open.erase(open.begin());
            }
            open.push_back(Cube());
            open.back().spec.assign(slots, -1);
            chosen = (int)open.size() - 1;
          }
          Cube &cube = open[chosen];
          for (auto &item : answer.assign)
            if (slot_of[item.first] >= 0) cube.spec[slot_of[item.first]] = (int8_t)item.second;
          if (answer.clock >= 0) cube.clock = answer.clock;
          cube.owners.push_back(i);
        }
        for (auto &cube : open) done.push_back(cube);
      });
      vector<Pattern> made_patterns;
      vector<vector<int>> owner;
      for (int l = 0; l < lanes; l++)
        for (auto &cube : cubes[l]) {
          std::mt19937_64 fill((u64)opt.seed * 1000003u + (u64)cube.owners[0] * 7919u + (u64)group_hint);
          Pattern p = random_pattern(fill, group_hint);
          if (cube.clock >= 0) p.clock = cube.clock;
          for (int slot = 0; slot < slots; slot++) {
            if (cube.spec[slot] < 0) continue;
            if (slot < inputs) p.pi[slot] = cube.spec[slot];
            else if (base.flops[slot - inputs].scan) p.state[slot - inputs] = cube.spec[slot];
          }
          for (int slot = 0; slot < slots; slot++) {
            if (cube.spec[slot] < 0) continue;
            for (int other : twins[slot]) {
              if (cube.spec[other] >= 0) continue;
              if (other < inputs) p.pi[other] = cube.spec[slot];
              else p.state[other - inputs] = cube.spec[slot];
            }
          }
          if (group_hint != 3 && has_test_mode) {
            for (size_t in = 0; in < base.inputs.size(); in++)
              if (base.inputs[in].role == "test_mode") p.group = p.pi[in] == 0 ? 2 : 1;
          }
          made_patterns.push_back(p);
          owner.push_back(cube.owners);
        }
      // Fault-simulate the new patterns in batches of 64 against every remaining fault
      for (size_t b0 = 0; b0 < made_patterns.size(); b0 += 64) {
        vector<Pattern *> view;
        for (size_t b = b0; b < std::min(made_patterns.size(), b0 + 64); b++) view.push_back(&made_patterns[b]);
        vector<int> targets = remaining();
        vector<int> first;
        fault_sim(model, config, view, targets, first);
        vector<int> index(view.size(), -1);
        for (size_t k = 0; k < targets.size(); k++)
          if (first[k] >= 0 && index[first[k]] < 0) {
            index[first[k]] = (int)kept.size();
            kept.push_back(*view[first[k]]);
          }
        for (size_t k = 0; k < targets.size(); k++)
          if (first[k] >= 0) {
            results[targets[k]].cls = DT;
            results[targets[k]].pattern = index[first[k]];
            made++;
          }
        // A target the simulator did not confirm stays open as aborted
        for (size_t b = b0; b < b0 + view.size(); b++)
          for (int i : owner[b])
            if (results[i].cls == UNDECIDED) aborted[i] = 1;
      }
      printf("kernel: %s %zu of %zu, %d detected so far, %zu new patterns, %zu patterns, %.1f s\n", label, position,
             list.size(), made, made_patterns.size(), kept.size(), now() - t0);
      fflush(stdout);
    }
  };

  vector<int> targets = remaining();
  deterministic(capture, full, 1, targets, true, "capture", 0);
  phase_time["capture generation"] = now() - t;
  for (int i = 0; i < count; i++)
    if (results[i].cls == DT || results[i].cls == DI) results[i].bb_detected = true;

  // Proofs: the smallest prefix of the constraints that makes the fault
  // untestable, searched over the steps that change this set's model
  t = now();
  {
    vector<int> list;
    for (int i = 0; i < count; i++)
      if ((results[i].cls == UNDECIDED && unsat[i]) || results[i].cls == PRIOR) list.push_back(i);
    vector<Config> levels;
    for (int level = 0; level <= LEVELS; level++) levels.push_back(make_config(base, capture, level, false));
    vector<int> steps = {0};
    for (int level = 1; level <= LEVELS; level++)
      if (levels[level].mode != levels[level - 1].mode || levels[level].observed != levels[level - 1].observed)
        steps.push_back(level);
    vector<int> verdict(list.size(), -2);
    vector<char> blocked(list.size(), 0);
    parallel(opt.threads, (int)list.size(), [&](int, int k) {
      int i = list[k];
      auto run = [&](int step) {
        SatResult r = solve_fault(capture, levels[steps[step]], base.faults[i].node, base.faults[i].value,
                                  clock_fault(i), opt.proof_conflicts);
        if (step == 0 && r.status == 20) blocked[k] = r.tie;
        return r.status;
      };
      int high = 0;
      while (high + 1 < (int)steps.size() && steps[high + 1] <= known_unsat[i]) high++;
      int low = 0;
      if (high > 0) {
        int status = run(high - 1);
        if (status == 10) low = high;
        else if (status == 20) high--;
        else return;
      }
      while (low < high) {
        int mid = (low + high) / 2;
        int status = run(mid);
        if (status == 20) high = mid;
        else if (status == 10) low = mid + 1;
        else return;
      }
      verdict[k] = high == 0 ? -1 : steps[high];
    });
    int ut = 0, au = 0;
    for (size_t k = 0; k < list.size(); k++) {
      int i = list[k];
      if (verdict[k] == -1) {
        results[i].cls = UT;
        results[i].cause = blocked[k] ? "blocked" : "redundant";
        ut++;
      } else if (verdict[k] >= 1 && string(CONSTRAINTS[verdict[k] - 1]) == "input unknown") {
        // The model takes an unknown input as a third value, which cannot
        // see an input that reaches a gate by two paths and cancels. A fault
        // that only this step makes UNSAT may still be detected for every
        // value of the inputs, so it is left open, not claimed untestable.
        results[i].cls = ND;
        results[i].cause = "input unknown";
      } else if (verdict[k] >= 1) {
        results[i].cls = AU;
        results[i].cause = CONSTRAINTS[verdict[k] - 1];
        au++;
      } else {
        results[i].cls = ND;
        results[i].cause = "aborted";
      }
    }
    printf("kernel: proofs give %d UT and %d AU of %zu\n", ut, au, list.size());
    for (int i = 0; i < count; i++)
      if (results[i].cls == UNDECIDED && aborted[i]) results[i].cls = ND, results[i].cause = "aborted";
  }
  phase_time["proofs"] = now() - t;

  // RAM sequences
  t = now();
  if (opt.ram == "on" && !base.macros.empty()) {
    TestModel ram = ram_model(base);
    Config rc = make_config(base, ram, LEVELS, true);
    // Only the black box and the unknown spare flops can hide a fault that
    // a sequence shows. Those faults come first and the aborted ones after
    // them, so that the cap on solver calls is spent on the SRAM shadows
    // and not on logic that one pulse already failed to solve; in the top
    // the top's own cells lead the fault list.
    vector<int> list;
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < count; i++) {
        bool hidden = results[i].cls == AU && (results[i].cause == CONSTRAINTS[2] || results[i].cause == CONSTRAINTS[3]);
        bool aborted_one = results[i].cls == ND && results[i].cause == "aborted";
        if (pass == 0 ? hidden : aborted_one) list.push_back(i);
      }
    printf("kernel: RAM model of %d nodes, %zu targets\n", ram.g.size(), list.size());
    fflush(stdout);
    vector<Result> before(results.begin(), results.end());
    for (int i : list) results[i].cls = UNDECIDED;
    if (!seed_ram.empty()) apply_seeds(ram, rc, seed_ram, "ramseq");
    // A write and a read of one row per macro, filled at random, shows
    // most of the shadow before any fault is targeted.
    {
      vector<SatResult> reads(ram.ram_known.size());
      parallel(opt.threads, (int)reads.size(), [&](int, int m) {
        reads[m] = solve_fault(ram, rc, 0, 0, false, 20000, 0, 0, nullptr, ram.ram_known[m]);
      });
      vector<Pattern> templates;
      for (size_t m = 0; m < reads.size(); m++) {
        if (reads[m].status != 10) continue;
        for (int k = 0; k < opt.ram_fills; k++) {
          std::mt19937_64 fill((u64)opt.seed * 7777777u + m * 1009u + (u64)k);
          Pattern p = random_pattern(fill, 3);
          for (size_t in = 0; in < base.inputs.size(); in++) {
            auto hit = reads[m].assign.find(ram.pi_node[in]);
            if (hit != reads[m].assign.end()) p.pi[in] = hit->second;
          }
          for (size_t f = 0; f < base.flops.size(); f++) {
            auto hit = reads[m].assign.find(ram.state_node[f]);
            if (hit != reads[m].assign.end() && base.flops[f].scan) p.state[f] = hit->second;
          }
          templates.push_back(p);
        }
      }
      apply_seeds(ram, rc, templates, "RAM read");
    }
    deterministic(ram, rc, 3, list, false, "ramseq", opt.ram_calls);
    // The black box is no constraint of this test: a shadow fault that no
    // sequence showed is open, not proved untestable.
    for (int i : list)
      if (results[i].cls == UNDECIDED) {
        results[i] = before[i];
        if (results[i].cls == AU && results[i].cause == CONSTRAINTS[3]) results[i].cls = ND, results[i].cause = "sram sequence";
      }
  }
  phase_time["ramseq generation"] = now() - t;

  for (int i = 0; i < count; i++)
    if (results[i].cls == UNDECIDED) {
      results[i].cls = ND;
      results[i].cause = aborted[i] ? "aborted" : "not detected";
    }

  // Compaction: reverse-order fault simulation, then a forward pass for first detections
  t = now();
  TestModel ram_sim;
  bool have_ram = false;
  for (auto &p : kept)
    if (p.group == 3) have_ram = true;
  if (have_ram) ram_sim = ram_model(base);
  Config ram_config;
  if (have_ram) ram_config = make_config(base, ram_sim, LEVELS, true);
  vector<int> dt;
  for (int i = 0; i < count; i++)
    if (results[i].cls == DT) dt.push_back(i);
  auto run_set = [&](vector<Pattern> &set, vector<int> &faults, bool reverse, vector<int> &first_of) {
    // first_of[k]: pattern index in set that first detects faults[k] in the given order
    first_of.assign(faults.size(), -1);
    vector<int> order(set.size());
    for (size_t k = 0; k < set.size(); k++) order[k] = reverse ? (int)(set.size() - 1 - k) : (int)k;
    size_t pos = 0;
    while (pos < order.size()) {
      // Consecutive patterns of one model kind
      bool ramkind = set[order[pos]].group == 3;
      vector<int> slice;
      while (pos < order.size() && slice.size() < 64 && (set[order[pos]].group == 3) == ramkind) slice.push_back(order[pos++]);
      vector<Pattern *> view;
      for (int s : slice) view.push_back(&set[s]);
      vector<int> targets, map;
      for (size_t k = 0; k < faults.size(); k++)
        if (first_of[k] < 0) targets.push_back(faults[k]), map.push_back((int)k);
      if (targets.empty()) break;
      vector<int> first;
      if (ramkind)
        fault_sim(ram_sim, ram_config, view, targets, first);
      else
        fault_sim(capture, full, view, targets, first);
      // first[] is the lowest slot; slots follow the order, so this is the first in the order
      for (size_t k = 0; k < targets.size(); k++)
        if (first[k] >= 0) first_of[map[k]] = slice[first[k]];
    }
  };
  // Application order: captures of clk_core, clk_reg, then tm0, then ramseq
  std::stable_sort(kept.begin(), kept.end(), [](const Pattern &a, const Pattern &b) {
    auto key = [](const Pattern &p) { return p.group * 2 + (p.clock == 1 ? 1 : 0); };
    return key(a) < key(b);
  });
  vector<int> first_rev;
  run_set(kept, dt, true, first_rev);
  vector<char> keep(kept.size(), 0);
  for (int f : first_rev)
    if (f >= 0) keep[f] = 1;
  vector<Pattern> compact;
  for (size_t k = 0; k < kept.size(); k++)
    if (keep[k]) compact.push_back(kept[k]);
  vector<int> first_fwd;
  run_set(compact, dt, false, first_fwd);
  int lost = 0;
  for (size_t k = 0; k < dt.size(); k++) {
    if (first_fwd[k] < 0) {
      results[dt[k]].cls = ND, results[dt[k]].cause = "not detected", lost++;
    } else
      results[dt[k]].pattern = first_fwd[k] + 1;
  }
  if (lost) printf("kernel: %d detections were not confirmed after compaction\n", lost);
  phase_time["compaction"] = now() - t;
  printf("kernel: %zu patterns after compaction of %zu\n", compact.size(), kept.size());

  // Expected values
  t = now();
  for (auto &p : compact) patterns.push_back(p);
  FILE *out = fopen(opt.out.c_str(), "w");
  if (!out) fail("cannot write " + opt.out);
  fprintf(out, "patterns %zu\n", patterns.size());
  auto text = [](int v) { return v == 0 ? '0' : v == 1 ? '1' : 'X'; };
  // Chain pattern: the load in Q states from the shift streams
  {
    string load(base.flops.size(), 'X');
    for (size_t c = 0; c < base.chains.size(); c++)
      for (int pos = 0; pos < base.chains[c].length; pos++)
        load[base.chains[c].cells[pos]] = text(chain.load_state((int)c, pos));
    string pi;
    for (auto &input : base.inputs) pi += text(ChainTest::shift_input(input));
    string po(base.outputs.size(), 'X');
    fprintf(out, "chain - 0 - %s %s %s %s\n", pi.c_str(), load.c_str(), po.c_str(), load.c_str());
  }
  for (size_t b0 = 1; b0 < patterns.size();) {
    bool ramkind = patterns[b0].group == 3;
    vector<const Pattern *> view;
    size_t b = b0;
    while (b < patterns.size() && view.size() < 64 && (patterns[b].group == 3) == ramkind) view.push_back(&patterns[b++]);
    const TestModel &model = ramkind ? ram_sim : capture;
    const Config &config = ramkind ? ram_config : full;
    vector<Val> val;
    simulate(base, model, view, val);
    for (size_t k = 0; k < view.size(); k++) {
      const Pattern &p = *view[k];
      string pi, load, po, unload;
      for (size_t i = 0; i < base.inputs.size(); i++) pi += text(p.pi[i]);
      for (size_t f = 0; f < base.flops.size(); f++) load += text(p.state[f] == 2 ? 2 : 1 - p.state[f]);
      for (size_t o = 0; o < base.outputs.size(); o++) {
        int node = model.observe_po[o];
        po += config.observed[node] ? text(get_val(val[node], (int)k)) : 'X';
      }
      for (size_t f = 0; f < base.flops.size(); f++) {
        int v = get_val(val[model.observe_flop[f]], (int)k);
        unload += text(v == 2 ? 2 : 1 - v);
      }
      const char *group = p.group == 1 ? "capture" : p.group == 2 ? "tm0" : "ramseq";
      int tm = -1;
      for (size_t i = 0; i < base.inputs.size(); i++)
        if (base.inputs[i].role == "test_mode") tm = p.pi[i];
      fprintf(out, "%s %s %d %s %s %s %s %s\n", group, p.clock == 1 ? "clk_reg" : "clk_core", p.pulses,
              tm < 0 ? "-" : (tm ? "1" : "0"), pi.c_str(), load.c_str(), po.c_str(), unload.c_str());
    }
    b0 = b;
  }
  fprintf(out, "classes %d\n", count);
  for (int i = 0; i < count; i++) {
    const char *names[] = {"ND", "DT", "DI", "UT", "AU", "ND"};
    string cause = results[i].cause;
    for (auto &ch : cause)
      if (ch == ' ') ch = '_';
    fprintf(out, "%s %s %d %d\n", names[results[i].cls], cause.c_str(), results[i].pattern, results[i].bb_detected ? 1 : 0);
  }
  phase_time["output"] = now() - t;
  fprintf(out, "times %zu\n", phase_time.size());
  for (auto &item : phase_time) {
    string name = item.first;
    for (auto &ch : name)
      if (ch == ' ') ch = '_';
    fprintf(out, "%s %.2f\n", name.c_str(), item.second);
  }
  fclose(out);
  printf("kernel: done in %.1f s\n", now() - t0);
  return 0;
}
