.. ============================================================================
.. interface.rst    Ports, packets, registers and reset behaviour
.. ============================================================================

==========================
Ebro-ACQ interface
==========================

Ebro-ACQ is controlled and observed only through its ports. This document
gives everything that is visible at them: the ports, the configuration
packets, the register and memory map, the seed packet, the behaviour of each
reset, and the outcome wherever two requests meet on one address or resource.
Processing is defined in the specification.

1 Ports
=======

All ports are listed in the table below. Single-bit controls are active high
unless the name ends in ``_n``.

========================  =====  ===  =========  ==============================================
Port                      Width  Dir  Clock      Function
========================  =====  ===  =========  ==============================================
clk_core                  1      in   .          Core clock, 120 MHz
clk_smp                   1      in   .          Sample clock, 54 MHz, asynchronous to clk_core
clk_scan                  1      in   .          Scan shift clock, 25 MHz, shift mode only
rst_core_n                1      in   async      Core domain reset, asserted low
rst_smp_n                 1      in   async      Sample domain reset, asserted low
smp_data                  24     in   clk_smp    Sample, I in bits 23:12, Q in bits 11:0
smp_valid                 1      in   clk_smp    Sample qualifier
cfg_in_data               32     in   clk_core   Configuration request word
cfg_in_valid              1      in   clk_core   Request word valid
cfg_in_ready              1      out  clk_core   Request word accepted when valid and ready
cfg_out_data              32     out  clk_core   Response or notification word
cfg_out_valid             1      out  clk_core   Response word valid
cfg_out_ready             1      in   clk_core   Response word accepted when valid and ready
seed_data                 32     out  clk_core   Seed packet word
seed_valid                1      out  clk_core   Seed word valid
seed_ready                1      in   clk_core   Seed word accepted when valid and ready
scan_mode                 1      in   static     Scan mode, 0 in functional operation
scan_en                   1      in   clk_scan   Scan shift enable, 0 in functional operation
scan_in                   8      in   clk_scan   Scan chain inputs
scan_out                  8      out  clk_scan   Scan chain outputs
========================  =====  ===  =========  ==============================================

Each valid/ready port transfers one word in every cycle in which both valid
and ready are high at the rising clock edge. A word that is offered stays on
the data lines, with valid high, until it is taken. The sample port has no
back-pressure. The front end presents at most one sample in every two
clk_smp cycles, which gives the nominal sample rate of 27 Msample/s.

2 Configuration packets
=======================

2.1 Requests
------------

Every request packet consists of a header word and an offset word. A write
request is followed by LENGTH data words. The header is laid out as follows.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
31:28    OPCODE      0x1 write, 0x2 read; any other value is an error
27:20    TAG         Copied into the response
19:16    .           Reserved, ignored
15:0     LENGTH      Number of words, 1 to 16
=======  ==========  ===================================================

The offset word holds the word address of the first word in bits 11:0. Bits
31:12 are ignored. Word n of a packet goes to address OFFSET + n.

2.2 Responses and notifications
-------------------------------

Every read is answered by a response packet. A write is answered only when
it fails. The response header uses the same layout as the request header,
with the fields below.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
31:28    OPCODE      0x8 read response, 0xE error response, 0xA notification
27:20    TAG         Request tag; for a notification, the channel number
19:16    STATUS      0 done, 1 bad address, 2 bad opcode, 3 bad length
15:0     LENGTH      Number of data words that follow
=======  ==========  ===================================================

A read response with STATUS 0 carries LENGTH data words. Errors are reported
as follows.

===================================  =============================================================
Request                              Outcome
===================================  =============================================================
OPCODE not 0x1 or 0x2                Header and offset consumed; error response, LENGTH 0, STATUS 2
                                     whatever the request's LENGTH
LENGTH 0 or above 16                 Header and offset consumed, no data word consumed; error
                                     response, STATUS 3, LENGTH 0
Read with any address outside map    Response 0x8 with STATUS 1 and LENGTH 0
Write with any address outside map   All LENGTH data words consumed, no word written; error
                                     response, STATUS 1, LENGTH 0
Write to a read-only register        Word ignored, no error
===================================  =============================================================

The word after a packet is always taken as the next header. Requests are
processed strictly in order, and a response leaves in the order of its
request. A read's data reflects every earlier write.

A notification is sent when an acquisition ends and NOTIFY_EN is set. It is
two words long: the header (OPCODE 0xA, TAG the channel, STATUS 0, LENGTH 1),
then the low word of result word 0 of that channel. A notification is never
inserted into a response packet. When a notification and a response are both
ready to start, the notification goes first.

3 Register and memory map
=========================

Word addresses are listed in the table below. Unlisted addresses, and the
banks of lanes that the engine does not have, are outside the map.

===============  =====  ======================================================
Address          Type   Contents
===============  =====  ======================================================
0x000 to 0x013   reg    Registers, section 3.1
0x100 to 0x17F   mem    Results memory, 64 rows of 64 bits, section 3.2
0x200 to 0x2FF   mem    Tap bank of lane 0, 256 words, section 3.3
0x300 to 0x3FF   mem    Tap bank of lane 1, 256 words, at two and three lanes
0x400 to 0x4FF   mem    Tap bank of lane 2, 256 words, at three lanes
===============  =====  ======================================================

3.1 Registers
-------------

The registers and their reset values are listed below. RW registers read
back what was written; unused bits read 0.

=======  ================  ===  ============  =======================================================
Address  Name              Acc  Reset         Fields
=======  ================  ===  ============  =======================================================
0x000    ID                RO   0xEB0A_0102   31:16 0xEB0A, 15:8 revision 0x01, 3:0 LANES
0x001    CONTROL           RW   0             0 START (write 1, reads 0), 6:4 CHANNEL, 8 WARM_START,
                                              9 NOTIFY_EN
0x002    STATUS            RO   0             0 BUSY, 4:1 PHASE, 7:5 CHANNEL, of the running or the
                                              last acquisition (0 after a core reset),
                                              15:8 RESULT_VALID, 23:16 TAPS_VALID, 24 SEED_PENDING,
                                              1 while the seed packet is sent (PHASE 8)
0x003    CAPTURE_TIMEOUT   RW   0x0_8000      19:0 core cycles that a capture may take
0x004    ATTEMPTS          RW   2             3:0 captures per acquisition, 1 to 15 (0 acts as 1)
0x005    SWEEP_CONTROL     RW   0x0000_1003   0 ANNEX_B_EN, 1 ANNEX_C_EN, 13:8 ANNEX_A_COUNT
0x006    RATE_B0           RW   0x2F_F2A6     23:0 NCO increment, Annex B 5.057 Msym/s
0x007    RATE_B1           RW   0x32_D489     23:0 NCO increment, Annex B 5.361 Msym/s
0x008    RATE_C            RW   0x32_015E     23:0 NCO increment, Annex C 5.274 Msym/s
0x009    RATE_A_START      RW   0x41_EA4E     23:0 first Annex A increment (6.952 Msym/s)
0x00A    RATE_A_STEP       RW   0xFE_D098     23:0 signed step between Annex A candidates
0x00B    POWER_MIN         RW   0x0000_0018   31:0 least spectral-line power for a signal
0x00C    EQ_PASSES         RW   0x0003_F13A   3:0 CMA passes (1 to 15), 7:4 settling DD passes (0 to 15),
                                              11:8 Annex B DD passes (1 to 15), 15:12 CENTRE_PASSES
                                              (0 to 15), the first CMA passes of an attempt, which
                                              update only the taps within CENTRE_HALF of tap 12,
                                              19:16 CENTRE_HALF (0 to 15)
0x00D    EQ_GAINS          RW   0x0000_A366   3:0 CMA step shift, 7:4 DD step shift,
                                              11:8 carrier proportional shift, 15:12 integral shift
0x00E    LOCK_MSE          RW   0x0000_0004   11:0 mean squared error limit for lock
0x00F    SYNC_HITS         RW   2             3:0 sync bytes needed at one phase (2 to 15)
0x010    EQ_CYCLES         RO   0             31:0 core cycles spent in equalizer passes
0x011    EQ_OUTPUTS        RO   0             31:0 equalizer outputs, captured by a read of EQ_CYCLES
0x012    SWEEP_RESULT      RO   0             5:0 best candidate, 31:16 timing phase
0x013    ERROR_ENERGY      RO   0             31:0 error energy of the last decision-directed pass
=======  ================  ===  ============  =======================================================

Writing CONTROL with START set begins an acquisition of CHANNEL when the
engine is idle. A CONTROL write while BUSY updates CHANNEL, WARM_START and
NOTIFY_EN for their next use, and its START is ignored. EQ_CYCLES and
EQ_OUTPUTS are cleared when an acquisition starts and keep counting over all
its equalizer passes. A read of EQ_CYCLES captures the output count of the
same cycle into EQ_OUTPUTS, so a two-word read from 0x010 returns a
consistent pair. The steady-state cycles per equalizer output are the
difference of two such pairs taken within one pass.

The PHASE field of STATUS takes the values below.

=====  ================================================
PHASE  Meaning
=====  ================================================
0      Idle
1      Capture
2      Rate sweep
3      CMA pass
4      Classification
5      Sync counter clear
6      Decision-directed pass
7      Writing results and taps
8      Sending the seed packet
9      Sending the notification
=====  ================================================

3.2 Results memory
------------------

Each channel owns rows 8 x CHANNEL to 8 x CHANNEL + 7. Row r is read at
addresses 0x100 + 2r (bits 31:0) and 0x101 + 2r (bits 63:32). The rows are
laid out as follows.

===  ======  ========================================================================
Row  Bits    Field
===  ======  ========================================================================
0    0       DONE, always 1 in a written row
0    1       SIGNAL, a spectral line above POWER_MIN was found
0    2       CONFIRMED, transport sync (Annex A, C) or equalizer lock (Annex B)
0    4:3     ANNEX, 0 A, 1 B, 2 C
0    7:5     ORDER, 0 16-QAM, 1 32-QAM, 2 64-QAM, 3 128-QAM, 4 256-QAM
0    10:8    SYNC_OFFSET, bit offset index of the confirming pass
0    18:11   SYNC_PHASE, byte phase (0 to 203) of the confirming sync byte
0    22:19   ATTEMPTS used
0    23      LOCK, error energy of the last decision-directed pass within LOCK_MSE
0    29:24   CANDIDATE, index of the best sweep candidate
1    23:0    NCO increment of the best candidate
1    39:24   Timing phase
1    58:40   Interpolator step
2    47:0    Spectral-line power of the best candidate
3    23:0    Carrier frequency at the end of the last pass
3    47:24   Carrier phase accumulator at the end of the last pass
4    31:0    Classifier score, 16-QAM
4    63:32   Classifier score, 32-QAM
5    31:0    Classifier score, 64-QAM
5    63:32   Classifier score, 128-QAM
6    31:0    Classifier score, 256-QAM
6    63:32   Error energy of the last decision-directed pass
7    15:0    Outputs of the last decision-directed pass
7    47:16   EQ_CYCLES at the end of the acquisition
===  ======  ========================================================================

Unlisted bits are 0. Rows are written at the end of every acquisition,
whether or not it succeeded. RESULT_VALID bit c is cleared by a core reset
and set when all eight rows of channel c have been written. While it is clear
the rows of channel c have no defined content, because a core reset can
interrupt a write to any row.

3.3 Tap banks
-------------

Tap bank l holds the taps of lane l, and each lane holds S = 24 / LANES
slots. Tap k of the equalizer (0 to 23) belongs to lane k div S and slot
s = k mod S, and the taps of channel c sit at word 32 x c + s of the bank.
The banks and slots for each lane count are listed below.

=====  =====  =====  ==================
LANES  Banks  S      Bank addresses
=====  =====  =====  ==================
1      1      24     0x200 to 0x2FF
2      2      12     0x200 to 0x3FF
3      3      8      0x200 to 0x4FF
=====  =====  =====  ==================

A word holds the in-phase part in bits 31:16 and the quadrature part in bits
15:0, as 16-bit two's complement numbers with 14 fraction bits. The other
words of a bank are ordinary storage. TAPS_VALID bit c is cleared by a core
reset and set when every lane's taps of channel c have been written by a
successful acquisition. A configuration write to a tap bank does not change
TAPS_VALID. A core reset keeps the words of the tap banks, except that a
reset during a write to a bank can leave any word of that bank undefined.

4 Seed packet
=============

After a successful acquisition the taps of the channel are sent on the seed
port as one packet of 25 words. The first is the header below, then taps 0 to
23 in order and in the tap word format, at every lane count.

=======  ==========  ================================================
Bits     Field       Meaning
=======  ==========  ================================================
31:28    TYPE        0x5
27:24    LANES       Equalizer lanes of the engine
23:21    CHANNEL     Channel number
20       .           0
19:16    ORDER       ORDER code of the result
15:8     ANNEX       ANNEX code of the result
7:0      COUNT       24, the number of tap words
=======  ==========  ================================================

The acquisition ends, and the notification is sent, only after the last seed
word has been taken. A new acquisition can then start.

5 Resets
========

Each clock domain has its own asynchronous reset with synchronized release.
The two can be asserted in any order and for any length of time.

==============================  =================================================================
Event                           Outcome
==============================  =================================================================
rst_core_n asserted             cfg_in_ready, cfg_out_valid and seed_valid fall at once. Every
                                region returns to idle, every register returns to its reset
                                value, RESULT_VALID and TAPS_VALID are cleared. A packet in
                                progress in either direction is lost. The sample side drops a
                                capture in progress within four clk_smp cycles of seeing it.
rst_core_n released             cfg_in_ready rises within four core cycles. A request that
                                starts in the first cycle that cfg_in_ready is high is served.
rst_smp_n asserted              A capture in progress stops. The core side fails that capture
                                attempt as soon as it sees the reset while its request is high,
                                and retakes it while attempts remain. Before that, a sample
                                reset only prolongs the wait for armed, which CAPTURE_TIMEOUT
                                bounds.
rst_smp_n released              The sample side accepts a new capture request only after it has
                                seen the request low, and reports that it is armed. A capture
                                requested in the first cycle after release starts once armed.
==============================  =================================================================

No port accepts a transfer while the logic behind it is in reset. The sample
port ignores smp_valid while rst_smp_n is asserted.

6 Requests that meet on one resource
====================================

The outcome of each such case is listed below.

=========================================  ===========================================================
Case                                       Outcome
=========================================  ===========================================================
Configuration and equalizer on a tap bank  The equalizer's access wins; the configuration access waits
                                           and is served after the equalizer's, in order.
Configuration and seed port on a tap bank  The seed port's read wins; the configuration access waits.
Seed packet and a configuration write to   The seed packet reads each tap from the bank in PHASE 8, so a
a tap bank                                 configuration write served before that read is sent.
Configuration and sequencer on results     The sequencer's write wins; the configuration access waits.
Configuration write and read of the same   Served in packet order, so the read returns the written value.
address
Configuration access to a tap bank while   The sequencer opens the equalizer's clock gate one cycle
the equalizer is idle                      ahead and holds it until the response has been taken.
START while BUSY                           Ignored.
Register write while BUSY                  Takes effect from its next read point (specification,
                                           section 5).
Notification and read response             The notification goes first if both are ready to start;
                                           otherwise the packet in progress finishes first.
cfg_out_ready held low                     The output holds two response words. Requests are parsed
                                           until one needs the output. The parser then stops, two more
                                           request words are taken, and cfg_in_ready falls.
seed_ready held low                        The seed packet waits; the acquisition does not end.
Capture request while a capture runs       Cannot happen: the core side raises a new request only after
                                           the previous acknowledge has fallen and the sample side is
                                           armed.
=========================================  ===========================================================
