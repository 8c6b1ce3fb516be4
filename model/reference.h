#pragma once

#include <vector>

#include "attn_model.h"

namespace attn {

struct ReferenceOutput {
  std::vector<double> scores;
  double maximum[heads];
  double sum[heads];
};

void reference_angle(uint32_t phase_increment, uint32_t position, double& cos_value, double& sin_value);
bool reference_step(const StepInput& input, ReferenceOutput& output);

}
