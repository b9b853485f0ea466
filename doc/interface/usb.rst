USB link
~~~~~~~~

The lab PC reaches the prototype through a 32-bit synchronous FIFO
controller of the FT601 class in 245 synchronous mode. The controller
supplies the 100 MHz bridge clock. The PC sends commands as a stream of
32-bit words and reads back replies and messages from the same pipe. Bytes
travel little-endian, so the first byte sent on USB is ``DATA[7:0]``.

Pins
^^^^

============ ===== ========= =================================================
Pin          Width Direction Meaning
============ ===== ========= =================================================
CLK          1     in        100 MHz from the controller, the usb clock
DATA         32    inout     data word
BE           4     inout     byte enables of the word
RXF_N        1     in        low: the controller has a word for the FPGA
TXE_N        1     in        low: the controller has room for a word
RD_N         1     out       low: take the word on DATA
OE_N         1     out       low: the controller drives DATA and BE
WR_N         1     out       low: the word on DATA is written
SIWU_N       1     out       held high
RESET_N      1     out       controller reset, pulsed from the bridge CTRL
                             register
WAKEUP_N     1     in        read in the bridge STATUS register
============ ===== ========= =================================================

Every pin but RESET_N is registered in its I/O cell on the usb clock. RESET_N
is driven from the core clock instead, because the controller may stop its
clock while it is in reset. The bridge decides each output one cycle ahead
and sees each input one cycle late. A word moves from the controller at a
rising edge where RD_N and RXF_N are both low, and the word on DATA at that
edge is the one taken. A word moves to the controller at a rising edge where
WR_N and TXE_N are both low. The pin sequences are these:

* Read burst: OE_N falls one cycle before RD_N. RD_N stays low while the
  bridge has room and the controller had data at the last edge. RD_N and
  OE_N rise together. Because RXF_N is seen a cycle late, RD_N can be low at
  an edge where RXF_N is high, and no word moves then.
* Write burst: the bridge drives DATA and BE only while OE_N is high, with at
  least one idle cycle between OE_N rising and its first driven cycle. It
  holds WR_N low for one cycle in two, because it learns whether a word was
  taken only one cycle after the edge. A word presented at an edge where
  TXE_N was high is presented again, so no word is lost or reordered. The
  upstream rate is therefore 50 M words a second (200 MB/s).
* Either burst ends after 256 words when the other direction has work.

BE is driven as 0xF on every upstream word. A downstream word must arrive
with BE equal to 0xF.

Command format
^^^^^^^^^^^^^^

Each command starts with a header word, followed by its argument words and
any data words. The bridge runs one command at a time, in arrival order, and
the PC may queue further commands behind it.

Command header

====== =========== =============================================================
Bits   Field       Meaning
====== =========== =============================================================
31:24  sync        0xA5
23:20  op          opcode, below
19:16  group       register reads only: wrap group, otherwise zero
15:8   count       register reads: accesses minus one. Memory: bytes minus one.
                   Zero for the other opcodes
7:0    seq         any value, returned in the reply
====== =========== =============================================================

=== ========= ============================= ====================================
Op  Name      Words after the header        Effect
=== ========= ============================= ====================================
0   NOP       none                          reply only
1   REG_READ  address                       ``count + 1`` register reads
2   REG_WRITE address, data                 one register write
3   MEM_READ  address low, address high     one host-memory read
4   MEM_WRITE address low, address high,    one host-memory write
              data words
15  RESYNC    none, the header must be      reply only, and leaves the
              exactly 0xA5F05AA5            discard state
=== ========= ============================= ====================================

A register address word holds the byte address of the register bus in bits
15:0 with bits 1:0 zero and bits 31:16 zero. REG_READ access ``k`` (from 0)
reads address ``addr + 4 * (k mod G)``, where ``G`` is the group field and a
group of 0 means no wrap. A group of 1 reads one register repeatedly and a
group of 3 at TRACE ``DATA0`` reads whole trace events.

Memory commands use the host-side port with the bridge's own tags (0x80 to
0xFF, a new one per request). ``len`` is ``count + 1`` (1 to 256 bytes), and
``[addr, addr + len)`` must not cross a 256-byte boundary. Data words are
aligned as in memory: data word ``k`` holds the bytes at
``(addr & ~3) + 4 * k`` to ``+ 3``, in bits 7:0 upwards, and the command
carries ``W = ceil(((addr & 3) + len) / 4)`` data words, from 1 to 65. For
a write, bytes outside ``[addr, addr + len)`` are ignored. For a read, they
return as zero. A MEM_WRITE is issued only after all its data words are in,
so a command that stops half way never holds the host-side port.

Example: a 2-byte write of avail idx 0x0123 at address 0x1002 is the four
words 0xA5400107, 0x00001002, 0x00000000, 0x01230000, and the reply is
0x5A400007 followed by 0x5B000007.

Replies
^^^^^^^

Every command gets exactly one reply: a reply header, its data words and a
status word. In the reply to a REG_READ the header leaves first, and each data
word leaves as its register access completes. Every other reply is sent once
the command is complete. For a memory write that is after its acknowledgement,
so the data is then visible to every later read.

Reply header

===== ========= ================================================================
Bits  Field     Meaning
===== ========= ================================================================
31:24 marker    0x5A
23:20 op        opcode of the command, 14 for an error reply
19:17 zero
16:8  words     number of data words that follow, 0 to 256
7:0   seq       ``seq`` of the command, or bits 7:0 of the offending word
===== ========= ================================================================

Data words are ``count + 1`` register values for REG_READ and ``W`` memory
words for MEM_READ, and none otherwise. The count does not depend on the
outcome of the accesses: a register read that ends in ``rb_err`` returns
zero in its place, and a failed memory read returns ``W`` zero words. A
command rejected with BAD_ARG, and every error reply, has no data words.

Status word

===== ========= ================================================================
Bits  Field     Meaning
===== ========= ================================================================
31:24 marker    0x5B
23:16 status    status code, below
15:8  errors    REG_READ: accesses that ended with ``rb_err``, saturating at 255
7:0   seq       as in the reply header
===== ========= ================================================================

====== =========== =============================================================
Status Name        Meaning
====== =========== =============================================================
0x00   OK
0x01   REG_ERR     at least one register access ended with ``rb_err``
0x02   MEM_ERR     the memory returned ``mrsp_err``, no write took place
0x03   MEM_TIMEOUT no response within 2^20 core cycles of the acceptance of
                   the last request beat, a late response is dropped
0x04   BAD_ARG     an address word breaks a rule above, the command is consumed
                   whole and has no effect
0x10   BAD_HEADER  the word is not a valid header
0x11   BAD_BE      a word arrived with BE not 0xF
====== =========== =============================================================

Malformed input
^^^^^^^^^^^^^^^

A word that is expected as a header is a valid header when its sync byte is
0xA5, its op is in the table, its group is zero for every op but REG_READ,
its count is zero for NOP and REG_WRITE, and a RESYNC header is exactly
0xA5F05AA5. The bridge answers an invalid header with an error reply
(op 14, no data words, status BAD_HEADER, ``seq`` from the word). It answers
a word with bad byte enables at any position in the same way with BAD_BE, and
abandons the command in progress. The command has no effect then.

After either error the bridge is in the discard state. It drops every word
until it receives the RESYNC header, which it answers with an ordinary RESYNC
reply. No error reply is sent in the discard state. To recover from any
error, or from a command that it sent incomplete, the PC sends RESYNC headers
until one is answered (at most 68, the longest command, because a RESYNC word
inside a command is taken as data). An argument error (BAD_ARG) keeps the
bridge in step and needs no RESYNC.

Messages
^^^^^^^^

The bridge also sends one-word messages of its own. A message is only ever
sent between replies, never inside one.

========== ===== ==============================================================
Message    Bits  Meaning
========== ===== ==============================================================
interrupt  31:24 0x5C
           20:10 interrupt vector (``irq_vector``)
           9:0   queue (``irq_queue``)
dev_error  31:24 0x5D
           0     1, the device error line (``dev_irq``) has risen
========== ===== ==============================================================

Each interrupt message of the tile becomes one interrupt message, in the
tile's order. Up to 16 of them wait in the bridge behind a reply. When that
buffer is full the bridge holds ``irq_ready`` low, so a PC that stops reading
eventually stalls the completion reorderers. With interrupt forwarding off
(``CTRL.IRQ_FWD`` clear) messages are accepted and dropped. A dev_error
message is sent once for each rising edge of ``dev_irq``.

Resets
^^^^^^

The command path of the bridge runs in the core domain. A core reset drops
every word held in the bridge in either direction and any command in
progress, without a reply. A usb reset alone drops the words held in
either direction too. A command that was still arriving is dropped with
them, without effect or reply, and the first word read after the reset is
taken as a header. A command that had all its words runs to its end, and
part of its reply can be lost. A reset of any other domain does not touch
the bridge. A soft reset written to the bridge SOFT_RESET register is held off until
the reply to that write has been taken by the controller, so the PC always
sees the reply first. The PC waits for the reply before it sends the next
command, and words it sends while the core domain is in reset wait in the
controller.
