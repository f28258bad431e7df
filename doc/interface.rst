.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers, formats and access rules
.. ----------------------------------------------------------------------

==========================
Quarto-ANS Interface
==========================

1. Overview
===========

Quarto-ANS takes token words on a 32-bit valid/ready link in the clk_core
domain, groups them into tiles of eight groups, and sends each encoded tile
as a stream of 64-bit words on a valid/ready link in the clk_out domain.
Configuration is written in-band on the token link. The block has no
register read path, so every result and status that a user needs leaves in
the tile header.

This document gives everything that is visible at the ports, and the order
of events wherever two requests meet on one memory word or one shared
resource. The reference model (``model/quarto_model.py``) implements
sections 3 to 7 bit for bit.

2. Ports
========

The block has four port groups. Every port of a group starts with its
prefix.

.. table:: Ports

   ============  ===  =====  ========  ==========================================
   Port          Dir  Width  Clock     Function
   ============  ===  =====  ========  ==========================================
   clk_core      in   1                core clock, 943 ps or slower
   rst_core_n    in   1      async     core reset, active low
   tok_valid     in   1      clk_core  token word valid
   tok_ready     out  1      clk_core  token word accepted when both are high
   tok_data      in   32     clk_core  token or configuration word
   clk_out       in   1                output clock, 1,250 ps or slower
   rst_out_n     in   1      async     output reset, active low
   out_valid     out  1      clk_out   output word valid
   out_ready     in   1      clk_out   output word accepted when both are high
   out_data      out  64     clk_out   encoded stream
   out_last      out  1      clk_out   last word of a tile
   scan_en       in   1      static    scan shift enable
   scan_mode     in   1      static    test mode
   scan_in       in   8      shift     scan chain inputs
   scan_out      out  8      shift     scan chain outputs
   ============  ===  =====  ========  ==========================================

Both links follow the usual valid/ready rules, with the reset exceptions
of section 7. tok_ready is low only in reset and the histogram clear that
follows it (section 7.1), in the cycle after the last word of every tile,
and in the two waits of section 8 (a histogram set not yet cleared for
tile k+2, and a token-store slot of tile k+2 that the encoder of tile k has
not yet read). A word is transferred on a
rising clock edge where valid and ready are both high. Once valid is
asserted, the word must be held until it is transferred. The block never
waits for ready before asserting out_valid, and tok_ready does not depend
on tok_valid within the same cycle.

Either clock can run slower than its rated period, and the throughput of
the Quarto-ANS Block Specification, section 1, holds at the rated periods.
clk_out may stop at any time outside its own reset, and the output then
waits. A clock must run while its own reset is asserted.

In functional operation scan_mode and scan_en must be 0. scan_in is then
ignored and scan_out is undefined.

3. Token words
==============

3.1 Token format
----------------

Every word on the token link has the fields below.

.. table:: Token word

   =======  =====  ===========================================================
   Bits     Field  Meaning
   =======  =====  ===========================================================
   31:27    ctx    context, 0 to 31
   26:22    sym    symbol, 0 to 31
   21:17    count  raw-bit count: 0 to 16 token, 17 to 30 reserved, 31 configuration
   16       end    group end
   15:0     raw    raw bits, the low count bits are used
   =======  =====  ===========================================================

A token with count n carries the raw value ``raw[n-1:0]``. Bits of raw at
or above n are ignored. A token with count 0 has no raw bits.

A word with a reserved count (17 to 30) is dropped. It is not counted and
not encoded, and status bit 0 of its tile is set. Its group-end flag still
acts.

3.2 Groups and tiles
--------------------

A tile holds groups 0 to 7 in order. A group closes after a word whose end
bit is set (a token or a dropped reserved word), or after its 256th token.
When the 256th token of a group has no end bit, status bit 1 is set and the
next token starts the next group. A sender that meant a longer group is then
one group ahead of the block, and stays so in later tiles, so it must follow
such an error with TILE_END to restore the framing. A tile ends when group 7 closes or when a
TILE_END word is accepted (section 3.3). The word after the end of a tile
belongs to the next tile.

Tiles are numbered from 0 after every core reset. The number is 16 bits wide
and wraps.

A tile can hold no tokens at all, when every group was closed by reserved
words. It is encoded and sent like any other tile (section 6.4).

3.3 Configuration words
-----------------------

A word with count 31 is a configuration word. Its ctx field selects a
register, and its end bit is ignored.

.. table:: Configuration registers

   =====  =============  ========  ======  ===================================================
   ctx    Register       Field     Reset   Function
   =====  =============  ========  ======  ===================================================
   0      CLUSTER_LIMIT  raw[3:0]  8       largest number of clusters, 1 to 8
   1      TILE_END       none              ends the open tile now
   =====  =============  ========  ======  ===================================================

A CLUSTER_LIMIT write takes effect at the next tile boundary. It applies
to the open tile if that tile is still in its initial state (group 0 open,
no token counted and no group closed), and otherwise from the next tile, so
a limit written ahead of a tile's first token always applies to that tile.
The value is raw[3:0] (tok_data[3:0]), and raw[15:4] is ignored. A value
of 0 or above 8 is ignored and sets status bit 2.

TILE_END closes every group of the open tile that is not yet closed, as it
stands, and ends the tile. In the initial state of a tile (group 0 open, no
token counted and no group closed) it has no effect.

A configuration word with any other ctx value is ignored and sets status
bit 2.

3.4 Status
----------

Each tile has a status byte, sent in its header. It is cleared at the start
of the tile. An event belongs to the tile that is open when its word is
accepted.

.. table:: Status bits

   ====  ===============================================================
   Bit   Event
   ====  ===============================================================
   0     a word with a reserved count was dropped
   1     a group was closed at 256 tokens without an end bit
   2     an invalid configuration word was ignored
   7:3   always 0
   ====  ===============================================================

4. Clustering
=============

The 32 contexts of a tile are merged into K clusters, 1 to CLUSTER_LIMIT.
All arithmetic is integer, so the model and the RTL agree exactly.

4.1 Cost
--------

Let n[c][s] be the number of tokens of context c and symbol s in the tile,
and T_c the tokens of context c. A context is used when T_c is above 0.

The base-2 logarithm is read from a table with 6 fraction bits. For
1 <= n <= 4095, with e = floor(log2 n) and idx = ((n << (11 - e)) >> 5) & 63:

    L(n) = 64 e + LOGTAB[idx],  LOGTAB[i] = round(64 log2(1 + i/64))

where a half is rounded up. L(0) is 0. For a histogram h with total T_h:

    term(n) = n L(n)
    cost(h) = term(T_h) - sum over s of term(h[s])
    delta(a, b) = cost(a + b) - cost(a) - cost(b)

cost is never negative. delta is signed.

4.2 Seeds and assignment
------------------------

Seeds are chosen by farthest-first search.

1. If no context is used, K is 1, cluster 0 is empty and every context maps
   to it.
2. Seed 0 is the used context with the most tokens.
3. While K is below the limit and a used context is not yet a seed, each
   such context c gets d(c), the least delta(h_c, h_j) over the seeds j so
   far. The context with the largest d(c) becomes the next seed.
4. Seed j starts cluster j with the seed's own histogram.
5. The other contexts are then taken in index order. An unused context maps
   to cluster 0 and changes nothing. A used context c goes to the cluster q
   with the least delta(H_q, h_c), and h_c is added to H_q.

Every tie goes to the lowest index. Clusters K to 7 are empty.

5. Tables
=========

5.1 Normalization
-----------------

Each cluster q below K is normalized to a total of 4096. With counts n[s]
and total T:

- If T is 0, f[0] is 4096 and every other f[s] is 0.
- Otherwise f[s] is 0 where n[s] is 0, else max(1, floor(4096 n[s] / T)).
  The symbol m with the largest n[s] (lowest index on a tie) then gets
  f[m] = f[m] + 4096 - sum of f.

Clusters K to 7 have f = 0 for every symbol.

5.2 Alias table
---------------

The ANS table has 4096 slots in 32 buckets of 128. Each bucket i has a
cutoff, a symbol and an offset, built from f by the stack procedure below.

1. If one symbol s has f[s] = 4096, every bucket i gets cutoff 0, symbol s
   and offset 128 i, and the procedure ends.
2. Set cutoff[i] = f[i]. Going up through i, push i on the overfull stack if
   cutoff[i] > 128, or on the underfull stack if cutoff[i] < 128.
3. While the overfull stack is not empty: let o be its top and pop u from
   the underfull stack. Subtract 128 - cutoff[u] from cutoff[o], then set
   symbol[u] = o and offset[u] = cutoff[o]. If cutoff[o] is now below 128,
   pop o from the overfull stack and push it on the underfull one; if it is
   exactly 128, pop it.
4. For every bucket i: if cutoff[i] is 128, set cutoff[i] = 0, symbol[i] = i
   and offset[i] = 0; otherwise set offset[i] = offset[i] - cutoff[i],
   modulo 4096.

A decoder maps slot x to a symbol and an offset as follows. With b = x >> 7
and pos = x & 127, the result is (symbol[b], offset[b] + pos) when
pos >= cutoff[b], and (b, pos) otherwise. For every symbol s with f[s] > 0,
the slots that map to s give each offset 0 to f[s] - 1 exactly once. The
encoder's slot(s, r) is the slot that maps to (s, r).

6. Encoding
===========

6.1 State update
----------------

Each group is encoded on its own, last token first, with a 32-bit state x
that starts at 0x00130000. For each token (ctx, sym, n, raw), with
f = f_q[sym] of its cluster q = map[ctx]:

1. prepend the n raw bits,
2. if (x >> 20) >= f, prepend the 16 bits x & 0xFFFF and shift x right by 16,
3. set x = ((x / f) << 12) + slot_q(sym, x mod f).

After the group's first token has been processed, the 32 bits of x are
prepended.

6.2 Bit order
-------------

A group's stream S[0] to S[L-1] is read forward, least significant bit
first. The final state occupies S[0] to S[31] with bit i of x at S[i]. A
value v of n bits that lands at S[p] to S[p+n-1] has bit i at S[p+i].

A decoder reads the 32-bit state, then for each token in arrival order maps
slot x & 0xFFF to (s, r), sets x = f[s] (x >> 12) + r, reads 16 bits into
the low end (x = (x << 16) | word) when x is below 0x10000, and then reads
the token's n raw bits. After the last token x is 0x00130000 again. The
decoder needs each token's context and raw-bit count from its own
knowledge of the image, as in any JPEG XL entropy-coded stream.

An empty group has L = 0. A token adds at most 12 bits of state and 16 raw
bits, so L never exceeds 7,216 bits (57 rows of 128 bits in the output
buffer).

6.3 Output framing
------------------

Each tile is sent as a 69-word header followed by the group streams. The
header words are listed below.

.. table:: Tile header

   ========  =======  ===============================================================
   Word      Bits     Content
   ========  =======  ===============================================================
   0         63:32    sync pattern 0x4A584C54
   0         31:16    tile number
   0         15:8     status byte (section 3.4)
   0         7:4      K, the number of clusters, 1 to 8
   0         3:0      0
   1 to 2             context map, context c in word 1 + c/16, bits 4(c%16)+2 to 4(c%16), the bit above each field 0
   3 to 66            frequencies, cluster q symbol s in word 3 + 8q + s/4, bits 16(s%4)+15 to 16(s%4)
   67 to 68           group lengths in bits, group g in word 67 + g/4, bits 16(g%4)+15 to 16(g%4)
   ========  =======  ===============================================================

Each frequency field holds 0 to 4096 and each length field 0 to 7,216, so
their upper bits are 0.

The groups follow in order 0 to 7. Group g is sent as ceil(L_g / 64) words.
Word w of the group holds S[64w] to S[64w + 63], S[64w + j] at bit j, and
bits past L_g are 0. An empty group sends no word.

6.4 Last word and empty tiles
-----------------------------

out_last is set on the last word of a tile, which is the header's word 68
when every group is empty. A tile with no tokens has K = 1, every context
mapped to cluster 0, f[0] = 4096 for cluster 0, and every length 0.

7. Resets and modes
===================

7.1 Core reset
--------------

rst_core_n resets every clk_core register, the configuration registers and
the tile number included. The pin passes a two-flop synchronizer, so a word
can still be accepted at the first two rising edges of clk_core after the
pin falls, and none after. In the same way an output word can still be
taken at the first two rising edges of clk_out after rst_out_n falls. From
then on, and for 259 cycles after rst_core_n rises,
tok_ready is low: two cycles pass in the reset synchronizer, the
four histogram memories are cleared in 256, and tok_ready follows from
registers one cycle later. A
word offered in the first cycle that tok_ready is high is accepted.

The tiles that were inside the block are lost. The reset reaches the output
side through the core reset synchronizer and then a clk_out synchronizer,
so out_valid can stay high for up to two clk_core cycles and then two
clk_out cycles after rst_core_n falls, which is four clk_out edges at the
rated clocks. A word taken then is the next word of the old stream. The
output side then flushes. out_valid goes low, even if out_ready is low and
the word was not taken, and stays low until the header of the first tile
after the reset, which is tile 0. Words of earlier tiles still in the FIFO
are discarded, so the last tile sent before the reset can lack its final
words and out_last. With clk_out stopped, the flush waits and ends once
clk_out runs again, and up to three more words of the old stream can be
taken at the first rising edges of clk_out after it restarts.

7.2 Output reset
----------------

rst_out_n resets the clk_out registers only. Apart from the two edges of
section 7.1, out_valid is low while rst_out_n is low. The core side keeps
taking tokens and encoding tiles. The flush drops every word in the FIFO
and the tile that the drain was reading, so the tile at the port and, if
the drain had begun it, the next tile are lost. A tile whose header had
been written into the FIFO but had not reached the port is lost with them.
out_valid stays low until a tile header, and from that
header on every tile is sent complete and in order. Which tile comes first
depends on where the drain was when the flush arrived, so a receiver must
take the tile number from the header.

7.3 Both resets
---------------

Every reset of either domain ends in a flush of the FIFO, whether or not
the other domain is also in reset, so the two sides never have to agree on
whether both were in reset. When both resets are low together, the FIFO
pointers are reset as well. A reset must be held for at least 4 cycles of
its own clock. At power-up both resets must be asserted together for at
least 8 cycles of each clock, with both clocks running.

7.4 Modes
---------

The block has two modes. In func, scan_mode and scan_en are 0. In shift,
scan_mode and scan_en are 1, clk_core and clk_out both carry the tester's
100 MHz shift clock, every clock gate is open, and both reset synchronizers
take their pins directly. The eight scan chains run from scan_in[i] to
scan_out[i].

8. Conflicts on shared resources
================================

The table below gives the outcome wherever two requests can meet on one
memory word, one memory port or one flag. None of them is visible at the
ports except as the stated stall.

.. table:: Conflicts

   ==================================  ===============================================  ==============================================================
   Resource                            Requests that meet                               Outcome
   ==================================  ===============================================  ==============================================================
   histogram word                      two updates of one word in consecutive           both counted; the second read takes the first's sum from the
                                       cycles of one lane                               forwarding path, with no stall
   histogram set                       counting of tile k+2 and clustering of tile k    tile k+2 waits (tok_ready low) until the set is cleared
   token store slot                    refill write of tile k+2 and encoder read of     the write waits until the read of that slot has issued; the
                                       tile k                                           link stalls only when earlier groups of tile k were short
   token store bank                    refill write and read-ahead read                 the write goes to its bank; the read takes the earliest of the
                                                                                        next 4 unread steps on the other bank
   u_obuf_0, u_obuf_1                  encoder write and drain read                     writes on even cycles, reads on odd cycles; a group whose
                                                                                        region is full stalls the encoder
   u_chist                             clustering, table build and drain                fixed priority in that order; the loser retries next cycle
   u_chist half and context map        clustering of tile k+2 and header of tile k      clustering of tile k+2 waits until tile k's header has been
                                                                                        written into the output FIFO, or tile k has been dropped by
                                                                                        an output reset
   u_freq, u_alias                     table build of tile k+1 and encoder of tile k    table build writes only after the encoder finishes tile k
   configuration register              CLUSTER_LIMIT write in mid-tile                  the open tile keeps its limit; the next tile uses the new one
   histogram lane                      last token of a tile and first of the next on    tok_ready is low for one cycle after the last word of every
                                       the same lane                                    tile, so a lane never takes two updates in consecutive cycles
   output FIFO                         core reset alone                                 every tile inside the block lost; after the edges of section
                                                                                        7.1, out_valid low until the header of tile 0
   output FIFO                         output reset alone                               every word in the FIFO and the tile that the drain was
                                                                                        reading dropped, up to two tiles; out_valid low until the
                                                                                        next header
   ==================================  ===============================================  ==============================================================
