// both headers in one unit, so any prototype mismatch is a compile error
#include "Vdpi_smoke__Dpi.h"
#include "attn_model_api.h"
