// =============================================================================
// sat_dimacs.cpp  DIMACS front end of the solver for its tests
// =============================================================================

#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "sat_solver.h"

int main(int argc, char** argv)
{
  long limit = argc > 1 ? std::atol(argv[1]) : 1000000;
  Solver solver;
  std::vector<Literal> clause;
  std::string line;
  int variables = 0;
  while (std::getline(std::cin, line)) {
    if (line.empty() || line[0] == 'c')
      continue;
    std::istringstream words(line);
    if (line[0] == 'p') {
      std::string p, format;
      words >> p >> format >> variables;
      for (int v = 0; v < variables; ++v)
        solver.newVariable();
      continue;
    }
    int number;
    while (words >> number) {
      if (number == 0) {
        solver.addClause(clause);
        clause.clear();
      } else {
        clause.push_back(number > 0 ? positive(number - 1) : negative(-number - 1));
      }
    }
  }

  Answer answer = solver.solve(limit);
  if (answer == Answer::Unsatisfiable) {
    std::printf("s UNSATISFIABLE\n");
  } else if (answer == Answer::Unknown) {
    std::printf("s UNKNOWN\n");
  } else {
    std::printf("s SATISFIABLE\nv");
    for (int v = 0; v < variables; ++v)
      std::printf(" %d", solver.value(v) ? v + 1 : -(v + 1));
    std::printf(" 0\n");
  }
  std::printf("c conflicts %ld\n", solver.conflicts);
  return 0;
}
