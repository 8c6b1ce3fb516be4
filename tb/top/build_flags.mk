# The testbench's own class is mostly one coroutine holding every test, which
# gcc builds about twelve times faster at -O0 than at -O2. The design and the
# models stay at -O2. The precompiled header was built at -O2, so these
# objects do without it.
Vtb_top_tb_top__%.o: override OPT_FAST = -O0
Vtb_top_tb_top__%.o: override VK_PCH_I_FAST =
