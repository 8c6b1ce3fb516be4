Page store
==========

Each score engine has one page store (``page_store``) that holds 2,048 keys as 9,216 words of 64 data
bits and 8 check bits. The memory path writes whole pages into it and the engine reads them back, one
word per read, corrected by a (72,64) Hsiao SECDED code. The store is handed over a page at a time
through a ring of 64 page slots with one valid bit each. It also owns the error-injection registers
and its own error counters. The store runs on ``core_clk`` only.

Ports
-----

===============================  ====  =====  ==============================================================
Port                             Dir   Width  Function
===============================  ====  =====  ==============================================================
``clk``                          in    1      ``core_clk``
``rst_n``                        in    1      core reset, asynchronous assert, synchronous release
``store_write_enable``           in    1      write one word
``store_write_poison``           in    1      store the word as poisoned (see Write path)
``store_write_address``          in    14     word address
``store_write_data``             in    64     data, the check bits are added here
``page_fill_done_valid``         in    1      the last word of a page has been presented
``page_fill_done_slot``          in    6      ring slot of that page
``store_read_enable``            in    1      read one word
``store_read_address``           in    14     word address
``store_read_data``              out   64     corrected data, ``STORE_READ_LATENCY`` cycles after the read
``store_read_corrected``         out   1      the word had a single-bit error, now corrected
``store_read_uncorrectable``     out   1      the word had an error that cannot be corrected
``page_valid``                   out   64     valid bit of each ring slot
``page_release_valid``           in    1      the engine has finished with a page
``page_release_slot``            in    6      ring slot of that page
``reg_valid``                    in    1      register request, one cycle
``reg_write``                    in    1      write when high, read when low
``reg_address``                  in    16     byte address
``reg_write_data``               in    32     write data
``reg_hit``                      out   1      address decoded here, one cycle after the request
``reg_read_data``                out   32     read data with ``reg_hit``, zero otherwise
``inject_performed``             out   1      one-cycle pulse, this store has made its injection
``peer_inject_performed``        in    1      ``inject_performed`` of the other engine's store
===============================  ====  =====  ==============================================================

The parameter ``ENGINE_INDEX`` (0 or 1) is the store's engine. The two stores are connected to each
other through ``inject_performed`` and ``peer_inject_performed``, so that both copies of the arm bit
clear after an injection (see Error injection). ``store_read_corrected`` and ``store_read_uncorrectable``
are asserted only in the cycle that carries the read's data, and ``store_read_data`` holds its value
between reads.

Organisation
------------

The store is 36 block RAMs of 1,024 x 18 (``sram_sdp``), arranged as 9 rows of four blocks. Row ``w``
holds word ``w`` (0 to 8) of every key pair, and its four blocks hold bits 17:0, 35:18, 53:36 and 71:54
of the stored word. The word address is ``w * 1024 + pair`` for key pair ``pair`` (0 to 1023), so the
address splits directly into a row and a location.

==================  ============  ==========================================================
Address bits        Field         Use
==================  ============  ==========================================================
13:10               row           block row 0 to 8, the word index ``w``
9:0                 location      word within the row, ``pair``
==================  ============  ==========================================================

The 18-bit block width halves the block outputs and write-data inputs that the fabric must route,
compared with 512 x 36 blocks (648 outputs against 1,296), because a block of 1,024 x 18 reads on one
port only. The rows are taken in three groups of three adjacent rows (``GROUP_ROWS``), and each group has
its own copy of the write and read-address registers, so that no register drives blocks across the
whole block RAM row of the device.

Addresses 9216 and above select no row. A write to them is ignored and a read returns zero data with
no error flag. The stored word is ``{check[7:0], data[63:0]}``, so bit k of the word is data bit k for
k below 64 and check bit k - 64 otherwise. Error injection uses the same numbering.

Write path
----------

A write is encoded, registered once in each row group and written into its row in the next cycle.
``page_fill_done_valid`` goes through a register of the same stage, so the valid bit of a page is set one
cycle after its last word reaches the block, and a read can never overtake the write of a page that has
just become valid.

=====================================  ================================================
Event in cycle 0                       Visible
=====================================  ================================================
write presented                        stored at the end of cycle 1
``page_fill_done_valid``               ``page_valid`` bit set in cycle 2
``page_release_valid``                 ``page_valid`` bit clear in cycle 1
=====================================  ================================================

A write with ``store_write_poison`` set stores the word with all eight check bits inverted. Its syndrome
is then 0xFF, which is even, so every read of the word reports ``store_read_uncorrectable`` and counts in
UNCORRECTABLE_COUNT. The memory path uses it for pages whose SDRAM read was cut by a reset of the
SDRAM domain and for page reads committed while the key cache is lost (STATUS[7]), so each read of such
a word also counts in UNCORRECTABLE_COUNT. A later clean write of the word removes the poison.

If a release and a delayed fill name the same slot in the same cycle, the bit is set, because the fill
is the later event. ``page_valid`` is cleared by reset.

Read path
---------

``STORE_READ_LATENCY`` is 6 and is defined in ``rtl/store/page_store_pkg.sv``. Data and flags of a read
presented in cycle 0 appear in cycle 6. Only the addressed row is enabled.

=====  ======================================================================================
Cycle  Stage
=====  ======================================================================================
0      read presented, address and one-hot row select registered in each group
1      block read in the addressed row
2      OR of the group's three rows, each masked by its select, registered per group
3      OR of the three group results registered
4      syndrome registered
5      correction and flags registered
6      ``store_read_data``, ``store_read_corrected`` and ``store_read_uncorrectable`` valid
=====  ======================================================================================

The block outputs of a row that was not read are masked in the group's OR, so the long routes from the
groups to the final OR carry 216 bits instead of one word for every row. The store accepts one read
every cycle.

SECDED code
-----------

The code has 64 data columns of odd weight and the 8 unit columns of the check bits. Data bits 0 to 55
take all 56 columns of weight 3, in lexicographic order of their row triples ((0,1,2) for bit 0, (0,1,3)
for bit 1, up to (5,6,7) for bit 55). Data bits 56 to 63 take the eight rotations of the weight-5 column
0x1F (0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F). Every row then covers exactly 26 data bits, so every
check bit is a parity of 26 inputs. Check bit j is the parity of the data bits in row mask j.

=====  ======================
Row    Data bits (hex mask)
=====  ======================
0      ``f1000000001fffff``
1      ``e300000fffe0003f``
2      ``c7003ff003e007c1``
3      ``8f0fc0f03c207842``
4      ``1f71c711c4438884``
5      ``3eb65926488c9108``
6      ``7cdaaa4a91152210``
7      ``f8ed348d221a4420``
=====  ======================

The matrix is chosen by ``tools/gen_hsiao.py``, which checks that the columns are distinct, of odd weight
and balanced, and that no two columns add to zero or to an odd syndrome. It writes
``rtl/store/secded_pkg.sv``, and ``make angle-hsiao-check`` fails if the committed file differs from the
generator's output. The decoder acts on the syndrome as follows.

===============================================  ============================  ==============  ==================
Syndrome                                         Data returned                 corrected       uncorrectable
===============================================  ============================  ==============  ==================
zero                                             as stored                     0               0
equal to the column of data bit d                data bit d inverted           1               0
one bit set (check bit error)                    as stored                     1               0
any other value                                  as stored                     0               1
===============================================  ============================  ==============  ==================

Every single-bit error is corrected. Every double-bit error gives a non-zero even syndrome and is
flagged. Errors of three or more bits can be flagged, miscorrected or missed, as with any SECDED
code.

Registers
---------

=======  ======================  ======  =====================================================================
Address  Name                    Access  Content
=======  ======================  ======  =====================================================================
0x0040   INJECT_CONTROL          RW      [0] arm, [1] flip two bits, [2] page store (engine) select
0x0044   INJECT_ADDRESS          RW      [13:0] word address of the injected write
0x0048   INJECT_BITS             RW      [6:0] first bit, [22:16] second bit (0 to 71)
0x0050   CORRECTED_COUNT_0       RO      reads of store 0 with ``store_read_corrected``, saturating at 2^32 - 1
0x0054   CORRECTED_COUNT_1       RO      the same for store 1
0x0058   UNCORRECTABLE_COUNT_0   RO      reads of store 0 with ``store_read_uncorrectable``, saturating
0x005C   UNCORRECTABLE_COUNT_1   RO      the same for store 1
=======  ======================  ======  =====================================================================

Both stores decode and keep the three INJECT registers. Only the store with ``ENGINE_INDEX`` 0 asserts
``reg_hit`` and returns data for them. Each store answers only its own two counters. Writes to the
counters are decoded and ignored. Every register is cleared by reset. The counters count reads, so a
word that is read twice with the same error is counted twice.

Error injection
---------------

While INJECT_CONTROL[0] is set, the store whose ``ENGINE_INDEX`` equals INJECT_CONTROL[2] applies the
injection to the next write to INJECT_ADDRESS, whether the memory path makes it as part of a page or for
any other reason. It inverts stored bit INJECT_BITS[6:0] and, with INJECT_CONTROL[1] set, also stored bit
INJECT_BITS[22:16] of the encoded word. A bit number above 71 selects no bit, and the same number given
twice inverts that bit once. Arm is cleared in the cycle of the injected write, so a second write to
the same address in the next cycle is stored clean. The injecting store pulses ``inject_performed`` one
cycle later, which clears the arm bit in the other store's copy, so that INJECT_CONTROL reads back the
same from both.

Writes to INJECT_CONTROL take effect whatever the arm state. A write that sets arm again in the same
cycle as an injection leaves it set.

Resources and timing
--------------------

The store was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed out of context on
the LFE5U-85F-7BG554C with a 53.3 MHz constraint (``make store-ooc``).

=====================  ========  ======================================================
Item                   Result    Budget or note
=====================  ========  ======================================================
LUT4, total            1,408     1,600 estimated
LUT4, logic            1,344
LUT4, carry            64        the two counters
flip-flops             940       261 of them are the three groups' write registers
DP16KD                 36
MULT18X18D             0
Fmax                   104 MHz   constraint 53.3 MHz
=====================  ========  ======================================================

An out-of-context run places the 36 blocks freely. In the full design they sit in one or two block RAM
rows, which lengthens the address and output routes, and the group registers of cycles 0 and 2 are
placed next to their blocks for that reason.
