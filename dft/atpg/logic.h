// =============================================================================
// logic.h  Three-valued gate evaluation, scalar and 64-bit
// =============================================================================

#pragma once

#include <cstdint>

#include "model.h"

// A word pair holds 64 patterns: bit set in one means 1, in zero means 0,
// in neither means X
struct Word {
  uint64_t one;
  uint64_t zero;
};

inline bool operator==(const Word& left, const Word& right)
{
  return left.one == right.one && left.zero == right.zero;
}

inline bool operator!=(const Word& left, const Word& right)
{
  return !(left == right);
}

constexpr uint64_t ALL = ~0ull;

inline Word wordOf(uint8_t value)
{
  if (value == 0)
    return {0, ALL};
  if (value == 1)
    return {ALL, 0};
  return {0, 0};
}

// Bits where both values are known and differ
inline uint64_t differ(const Word& good, const Word& bad)
{
  return (good.one & bad.zero) | (good.zero & bad.one);
}

template <class Get>
inline Word evalWord(uint8_t op, const int* in, int count, Get get)
{
  Word out{0, 0};
  switch (op) {
  case OP_CONST0:
    return {0, ALL};
  case OP_CONST1:
    return {ALL, 0};
  case OP_BUF:
    return get(in[0]);
  case OP_NOT: {
    Word a = get(in[0]);
    return {a.zero, a.one};
  }
  case OP_AND:
  case OP_NAND: {
    out = {ALL, 0};
    for (int i = 0; i < count; ++i) {
      Word a = get(in[i]);
      out.one &= a.one;
      out.zero |= a.zero;
    }
    if (op == OP_NAND)
      return {out.zero, out.one};
    return out;
  }
  case OP_OR:
  case OP_NOR: {
    out = {0, ALL};
    for (int i = 0; i < count; ++i) {
      Word a = get(in[i]);
      out.one |= a.one;
      out.zero &= a.zero;
    }
    if (op == OP_NOR)
      return {out.zero, out.one};
    return out;
  }
  case OP_XOR:
  case OP_XNOR: {
    out = get(in[0]);
    for (int i = 1; i < count; ++i) {
      Word a = get(in[i]);
      Word next{(out.one & a.zero) | (out.zero & a.one), (out.one & a.one) | (out.zero & a.zero)};
      out = next;
    }
    if (op == OP_XNOR)
      return {out.zero, out.one};
    return out;
  }
  case OP_CAPTURE: {
    Word enable = get(in[0]);
    Word next = get(in[1]);
    Word state = get(in[2]);
    return {(enable.one & next.one) | (enable.zero & state.one) | (next.one & state.one),
            (enable.one & next.zero) | (enable.zero & state.zero) | (next.zero & state.zero)};
  }
  default:
    return out;
  }
}

template <class Get>
inline uint8_t evalScalar(uint8_t op, const int* in, int count, Get get)
{
  switch (op) {
  case OP_CONST0:
    return 0;
  case OP_CONST1:
    return 1;
  case OP_BUF:
    return get(in[0]);
  case OP_NOT: {
    uint8_t a = get(in[0]);
    return a == X ? X : (uint8_t)(a ^ 1);
  }
  case OP_AND:
  case OP_NAND: {
    uint8_t invert = op == OP_NAND;
    bool unknown = false;
    for (int i = 0; i < count; ++i) {
      uint8_t a = get(in[i]);
      if (a == 0)
        return invert;
      if (a == X)
        unknown = true;
    }
    return unknown ? X : (uint8_t)(1 ^ invert);
  }
  case OP_OR:
  case OP_NOR: {
    uint8_t invert = op == OP_NOR;
    bool unknown = false;
    for (int i = 0; i < count; ++i) {
      uint8_t a = get(in[i]);
      if (a == 1)
        return 1 ^ invert;
      if (a == X)
        unknown = true;
    }
    return unknown ? X : invert;
  }
  case OP_XOR:
  case OP_XNOR: {
    uint8_t parity = op == OP_XNOR;
    for (int i = 0; i < count; ++i) {
      uint8_t a = get(in[i]);
      if (a == X)
        return X;
      parity ^= a;
    }
    return parity;
  }
  case OP_CAPTURE: {
    uint8_t enable = get(in[0]);
    uint8_t next = get(in[1]);
    uint8_t state = get(in[2]);
    if (enable == 1)
      return next;
    if (enable == 0)
      return state;
    return next == state ? next : X;
  }
  default:
    return X;
  }
}
