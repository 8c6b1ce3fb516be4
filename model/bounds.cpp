#include "compare.h"

namespace attn {

// fixed bounds, about 1.5 to 2 times the worst case measured by make refmodel-full
const Bounds error_bounds = {
    6.0e-4,
    6.0e-4,
    3.0e-2,
    2.0e-2,
    5.0e-3,
};

}
