#pragma once

#include <string>

#include "workload.h"

namespace attn {

bool check_table_files(const std::string& sine_path, const std::string& exp2_path);
bool write_vector_file(const std::string& path, const Workload& workload);
bool write_vector_set(const std::string& directory);
bool replay_vector_file(const std::string& path, bool verbose);

}
