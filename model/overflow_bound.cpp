// Largest overflow queue of one backing bank under the stall contract
//
// We model one bank and the four buses that feed it, edge by edge as
// write_overflow and backing_bank do it, with every write going to that bank:
// the writeback registered in WB1, the eviction register one edge later, the
// feed of each bus (queue head, else eviction register) into the lower free
// slot of its pair, where a slot drained on the same edge counts as free, a
// head that stays and an eviction that joins the tail when the pair is full,
// the drain pick (round-robin pointer, with or without the registered
// favour of the longest queues), the queue counts and the registered stall.
// While iq_stall is low every bus may carry a writeback in every cycle; from
// the first cycle in which it is high until it falls at most 32 arrive. The
// stall request is the STALL_LEVEL term, and the held-read term may be raised
// in any cycle in which a queue holds a write.
//
// Left out: frees (they only take writes away, and a hole pops without a
// slot), write-back mode (at most the one backing write per writeback that
// write-through makes), other banks, and resets after the first. Queues are
// unbounded, so the figure is the largest queue that the contract allows.
//
// Every state reachable from reset is visited. For each state only the
// largest writeback allowance left is kept, since it allows every choice of
// a smaller one, and states are taken largest allowance first.
//
// Usage: overflow_bound [--round-robin] --depth N LEVEL...
// Prints the largest queue at each STALL_LEVEL and exits 1 if one passes N.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include <sys/mman.h>

namespace {

constexpr int kAllowance = 32;
constexpr int kLowPhase = kAllowance + 1;
constexpr int kCountLimit = 31;

struct State {
  uint8_t slots;       // valid slots, bus j owns bits 2j and 2j+1
  uint8_t pointer;     // first slot at or after which the drain looks
  uint8_t count[4];    // queue counts
  uint8_t favour;      // registered favour
  uint8_t eviction;    // eviction registers valid
  uint8_t wb1;         // writebacks registered in WB1
  uint8_t stall;       // iq_stall
};

uint64_t pack(const State &s) {
  uint64_t k = s.slots;
  k = k << 3 | s.pointer;
  for (int j = 0; j < 4; j++)
    k = k << 5 | s.count[j];
  k = k << 4 | s.favour;
  k = k << 4 | s.eviction;
  k = k << 4 | s.wb1;
  k = k << 1 | s.stall;
  return k;
}

State unpack(uint64_t k) {
  State s;
  s.stall = k & 1;
  k >>= 1;
  s.wb1 = k & 15;
  k >>= 4;
  s.eviction = k & 15;
  k >>= 4;
  s.favour = k & 15;
  k >>= 4;
  for (int j = 3; j >= 0; j--) {
    s.count[j] = k & 31;
    k >>= 5;
  }
  s.pointer = k & 7;
  k >>= 3;
  s.slots = k & 255;
  return s;
}

uint8_t longest(const uint8_t *count) {
  uint8_t mask = 0;
  for (int j = 0; j < 4; j++) {
    bool favoured = count[j] > 0;
    for (int k = 0; k < 4; k++)
      if (count[k] > count[j])
        favoured = false;
    if (favoured)
      mask |= 1 << j;
  }
  return mask;
}

// Open-addressed set of packed states, each with the largest allowance seen
class StateTable {
 public:
  explicit StateTable(int bits) : mask_((uint64_t(1) << bits) - 1) {
    bytes_ = (mask_ + 1) * sizeof(uint64_t);
    void *memory = mmap(nullptr, bytes_, PROT_READ | PROT_WRITE, MAP_PRIVATE | MAP_ANONYMOUS, -1, 0);
    if (memory == MAP_FAILED) {
      fprintf(stderr, "overflow_bound: out of memory\n");
      exit(2);
    }
    madvise(memory, bytes_, MADV_HUGEPAGE);
    cells_ = static_cast<uint64_t *>(memory);
  }
  ~StateTable() { munmap(cells_, bytes_); }

  // The table is far larger than the caches, so the successors of a state
  // are prefetched before they are offered.
  void prefetch(uint64_t key) const { __builtin_prefetch(&cells_[hash(key) & mask_], 1); }

  // True if the state is new or now has a larger allowance
  bool offer(uint64_t key, int allowance) {
    uint64_t i = hash(key) & mask_;
    for (;;) {
      uint64_t cell = cells_[i];
      uint64_t entry = (key << 6 | allowance) + 1;
      if (cell == 0) {
        if (++size_ > mask_ / 2) {
          fprintf(stderr, "overflow_bound: state table full\n");
          exit(2);
        }
        cells_[i] = entry;
        return true;
      }
      if ((cell - 1) >> 6 == key) {
        if (allowance > int((cell - 1) & 63)) {
          cells_[i] = entry;
          return true;
        }
        return false;
      }
      i = (i + 1) & mask_;
    }
  }
  uint64_t size() const { return size_; }

 private:
  static uint64_t hash(uint64_t k) {
    k ^= k >> 33;
    k *= 0xff51afd7ed558ccdULL;
    k ^= k >> 33;
    k *= 0xc4ceb9fe1a85ec53ULL;
    k ^= k >> 33;
    return k;
  }
  uint64_t mask_;
  uint64_t bytes_;
  uint64_t *cells_;
  uint64_t size_ = 0;
};

struct Result {
  int largest;
  uint64_t states;
};

Result search(int level, bool favour_on) {
  StateTable table(favour_on ? 28 : 29);
  std::vector<uint64_t> work[kLowPhase + 1];
  State start{};
  table.offer(pack(start), kLowPhase);
  work[kLowPhase].push_back(pack(start) << 6 | kLowPhase);
  int largest = 0;

  for (;;) {
    int bucket = kLowPhase;
    while (bucket >= 0 && work[bucket].empty())
      bucket--;
    if (bucket < 0)
      break;
    uint64_t item = work[bucket].back();
    work[bucket].pop_back();
    State s = unpack(item >> 6);
    int allowance = item & 63;

    // Drain pick
    uint8_t favoured_slots = 0;
    for (int j = 0; j < 4; j++)
      if (favour_on && (s.favour >> j & 1))
        favoured_slots |= 3 << (2 * j);
    uint8_t candidate = (s.slots & favoured_slots) ? (s.slots & favoured_slots) : s.slots;
    uint8_t upper = candidate & uint8_t(0xff << s.pointer);
    uint8_t pick = upper ? upper : candidate;
    uint8_t drain = pick & uint8_t(-pick);
    uint8_t pointer = s.pointer;
    if (s.slots)
      pointer = (__builtin_ctz(drain) + 1) & 7;

    // Feed, push and pop of each bus
    uint8_t slot_free = uint8_t(~s.slots) | drain;
    uint8_t load = 0;
    uint8_t count[4];
    for (int j = 0; j < 4; j++) {
      bool pair_free = (slot_free >> (2 * j)) & 3;
      bool empty = s.count[j] == 0;
      bool eviction = s.eviction >> j & 1;
      bool feed = empty ? eviction : true;
      bool taken = feed && pair_free;
      bool pop = !empty && taken;
      bool push = eviction && (!empty || !taken);
      count[j] = s.count[j] + push - pop;
      if (count[j] > largest)
        largest = count[j];
      if (count[j] > kCountLimit) {
        fprintf(stderr, "overflow_bound: a queue passed %d\n", kCountLimit);
        exit(2);
      }
      if (taken)
        load |= ((slot_free >> (2 * j)) & 1 ? 1 : 2) << (2 * j);
    }
    uint8_t slots = load | (s.slots & uint8_t(~drain));

    // Stall request
    bool at_level = false;
    bool holds_write = false;
    for (int j = 0; j < 4; j++) {
      at_level = at_level || s.count[j] >= level;
      holds_write = holds_write || s.count[j] > 0;
    }

    uint64_t next_key[32];
    int next_left[32];
    int next = 0;
    for (int request = 0; request < 2; request++) {
      if (request == 0 && at_level)
        continue;
      if (request == 1 && !at_level && !holds_write)
        continue;
      for (int writes = 0; writes < 16; writes++) {
        int used = __builtin_popcount(writes);
        if (s.stall && used > allowance)
          continue;
        State t;
        t.slots = slots;
        t.pointer = pointer;
        memcpy(t.count, count, 4);
        t.favour = favour_on ? longest(s.count) : 0;
        t.eviction = s.wb1;
        t.wb1 = writes;
        t.stall = request;
        next_left[next] = !request ? kLowPhase : !s.stall ? kAllowance : allowance - used;
        next_key[next] = pack(t);
        table.prefetch(next_key[next]);
        next++;
      }
    }
    for (int index = 0; index < next; index++)
      if (table.offer(next_key[index], next_left[index]))
        work[next_left[index]].push_back(next_key[index] << 6 | next_left[index]);
  }
  return {largest, table.size()};
}

}  // namespace

int main(int argc, char **argv) {
  bool favour_on = true;
  int depth = -1;
  std::vector<int> levels;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--round-robin"))
      favour_on = false;
    else if (!strcmp(argv[i], "--depth") && i + 1 < argc)
      depth = atoi(argv[++i]);
    else
      levels.push_back(atoi(argv[i]));
  }
  if (depth < 1 || levels.empty()) {
    fprintf(stderr, "usage: overflow_bound [--round-robin] --depth N LEVEL...\n");
    return 2;
  }

  int status = 0;
  for (int level : levels) {
    Result r = search(level, favour_on);
    printf("STALL_LEVEL %d, %s drain: largest queue %d (OVERFLOW_DEPTH %d), %llu states\n", level,
           favour_on ? "favoured" : "round-robin", r.largest, depth, (unsigned long long)r.states);
    if (r.largest > depth) {
      printf("STALL_LEVEL %d: FAIL, a queue passes OVERFLOW_DEPTH\n", level);
      status = 1;
    }
  }
  return status;
}
