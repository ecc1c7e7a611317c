Image builder
=============

The image builder turns captures and a stream definition into a scenario folder: the SDRAM
image, the stream table and the register writes that load and start it. The host software, the
bit-exact model and the top-level testbench all read the same folder. The builder is the Python
package ``jcrimage`` in ``tools/`` and uses only the standard library.

.. code-block:: sh

   PYTHONPATH=tools python3 -m jcrimage tests/cases/image/basic.toml -o build/basic

Nothing is written when the input is bad. The builder prints one line starting with
``jcrimage: error:`` and exits with status 1.

Stream definitions
------------------

A definition is a TOML file with six tables, and a seventh (``[layout]``, below) for measurements. Paths of captures are relative to the definition.

.. code-block:: toml

   [scenario]
   go_time_ns = 0

   [captures]
   tap = "tap.pcapng"
   plant = { file = "plant.pcap", fcs = true }

   [ports.1]
   speed = 1000
   group = 0

   [groups.0]
   rate = 1.0

   [profiles.3]
   destination = "02:00:5e:10:00:01"
   tci = 0x2064

   [[streams]]
   port = 0
   kind = "span"
   capture = "tap"
   start_ns = 200_000
   stamp = ["seq", "time"]
   seq_offset = 42
   time_offset = 46
   ip_offset = 14
   checksum = "udp"

   [[streams]]
   port = 1
   kind = "cyclic"
   capture = "plant"
   frames = [0, 3]
   offsets_ns = [0, 500]
   period_ns = 1_000_000
   loops = 0
   start_ns = 200_000.5
   profile = 3
   vlan = "set"

.. table:: Tables of a definition

   ==============  ============================================================================
   Table           Keys
   ==============  ============================================================================
   ``scenario``    ``go_time_ns`` (default 0), ``stop_time_ns`` (default none), both passed to
                   ``streams.json`` for the model, and ``image_format`` (1 or 2, default 2)
   ``captures``    name = file, or name = { ``file``, ``fcs`` }. ``fcs`` overrides whether the
                   captured frames end in an FCS.
   ``ports.N``     ``speed`` (1000 or 100, default 1000), ``group`` (default N),
                   ``tx_enable`` (default true)
   ``groups.N``    ``rate`` as a number (1.0 plays at the captured speed) or ``rate_raw`` in
                   16.16 fixed point
   ``profiles.N``  rewrite profile N (0 to 127): ``destination`` and ``source`` as six
                   colon-separated hex bytes, each replaced only when given, and ``tci``
                   (0 to 65,535, default 0)
   ``streams``     an array of stream tables, at most 1,024, numbered in file order
   ==============  ============================================================================

.. table:: Keys of a stream

   ===============  ========  ====================================================================
   Key              Default   Meaning
   ===============  ========  ====================================================================
   ``port``                   port 0 to 3
   ``kind``                   ``span`` or ``cyclic``
   ``capture``                capture name
   ``start_ns``               scheduled time of the first frame, may carry a fraction (a TOML
                              float or a decimal string), rounded to 1/65536 ns
   ``loops``        1         passes, 0 plays until stopped. A cyclic set must give it.
   ``first``        0         span: first frame of the capture
   ``count``        all       span: number of frames
   ``interface``    all       pcapng interface whose frames are used
   ``last_gap_ns``  see text  span: delay from the last frame to the first of the next pass
   ``frames``       all       cyclic: capture frame numbers of the set, in order
   ``offsets_ns``   captured  cyclic: time of each frame from the first frame of the set
   ``period_ns``              cyclic: time from one pass to the next
   ``stamp``        none      list of ``seq`` and ``time``
   ``seq_offset``   0         byte offset of the 32-bit sequence stamp
   ``time_offset``  0         byte offset of the 64-bit launch-time stamp
   ``ip_offset``    0         byte offset of the IPv4 header
   ``checksum``     none      ``none``, ``udp`` or ``ipid_udp`` (checksum kinds 0, 1 and 2)
   ``keep_fcs``     false     store the FCS and send it as stored
   ``profile``      none      rewrite profile, which ``profiles`` must define
   ``vlan``         keep      ``keep``, ``set`` or ``strip``
   ===============  ========  ====================================================================

Unknown keys are refused, so a misspelt key never passes silently.

Delays
------

Descriptor i carries the delay from frame i to frame i+1, taken from start to start. For a span
the delays are the captured gaps, and the last one runs to the first frame of the next pass. It
is ``last_gap_ns`` when given and otherwise the smallest gap of the span. A span of one frame
without ``last_gap_ns`` uses the frame's time on the wire at the port's speed (preamble, frame
as the rewrite sends it, FCS and the 12-byte gap).

For a cyclic set the delays are the differences of the offsets, and the last one is the period
minus the last offset, so one pass takes exactly the period. For example, ``offsets_ns = [0,
500]`` with ``period_ns = 1_000_000`` gives delays of 500 and 999,500 ns.

Timestamps are converted to whole nanoseconds per frame before the gaps are taken, so rounding
never accumulates along a span. Frames from a pcapng simple packet block have no timestamp and
can only be used in a cyclic set that gives ``offsets_ns``. A span whose timestamps go backwards
is refused.

Stored frames
-------------

Each captured frame is stored without its FCS, unless the stream keeps it. Frames shorter than
60 bytes are padded with zeros, except with ``keep_fcs``, where runts are usually wanted as they
are. Stamp fields are zeroed (4 bytes at ``seq_offset``, 8 bytes at ``time_offset``) because the
stamper adds the stamps into the UDP checksum. With ``ipid_udp`` the IPv4 identification is
zeroed as well. For checksum kinds ``udp`` and ``ipid_udp`` the builder then recomputes the IPv4
header checksum and, if the stored UDP checksum is not zero, the UDP checksum over the zeroed
payload. A recomputed UDP checksum of zero is stored as 0xFFFF, because zero means that there is
none. With checksum kind ``none`` the stamp fields are zeroed and no checksum is touched.

With ``keep_fcs`` the captured FCS is stored unchanged after the frame, so it is wrong on purpose
when stamps were zeroed. If the capture holds no FCS, the builder stores the CRC-32 of the
stored frame. The descriptor length never includes the FCS.

The builder sets descriptor bit 6 when stored bytes 12 and 13 are 0x81 0x00 and the frame has at
least 16 bytes, and bit 7 when the FCS is kept and the stored FCS is not the CRC-32 of the stored
frame. Stamp and IP offsets are given in the stored frame, and the scheduler moves them for a
tag that is inserted or removed. The builder refuses a stamp or an IPv4 header (with checksum
kind ``udp`` or ``ipid_udp``) that would overlap such a tag in any frame of the stream. The tag
is bytes 12 to 15 of the frame as sent for an insert and of the stored frame for a removal, so
``ip_offset = 14`` is fine with ``vlan = "set"`` on untagged frames and refused with ``"strip"``
on tagged ones.

Older image format
------------------

With ``image_format = 1`` in ``[scenario]`` the builder writes an image as it was built before
descriptor bits 6 and 7 had a meaning. Both bits stay clear, ``streams.json`` gives format 1, and
``registers.txt`` leaves IMAGE_FORMAT at its reset value. Such an image is only for testing the
host's refusal of a rewrite on an older image, so the builder refuses ``profiles`` tables, the
``profile`` key and a ``vlan`` other than ``keep`` in it.

Captures
--------

The reader accepts pcap in both byte orders with microsecond or nanosecond timestamps, and pcapng
in both byte orders with section headers, interface descriptions (``if_tsresol``,
``if_tsoffset`` and ``if_fcslen``), enhanced, simple and obsolete packet blocks. Blocks of any
other type are skipped by their length. The link type must be Ethernet. A pcap file says that
its frames end in an FCS through bit 28 of its link-type word, and a pcapng interface through
``if_fcslen``. A frame cut by the snap length is refused, because it cannot be replayed.

Placement
---------

Descriptor tables come first, from address 0, one contiguous table per stream in stream order.
Frames follow from the next 64-byte line. Every frame starts on an 8-byte boundary, and a frame
of 64 bytes or less (with its FCS when kept) is moved to the next line rather than cross one.
A large stream is packed densely, and its lines alternate between the channels by themselves
(channel = parity of the line number).

A stream of up to 4 KiB of frames gets a chosen start. The builder tries the next free address,
the starts of the next lines and the next 4 KiB bank blocks, and picks the one that, in order:

1. starts in a bank where the fewest concurrent streams start (bank = byte address bits 13:12),
2. leaves its port's bytes most even over the two channels,
3. leaves all bytes most even over the two channels,
4. skips the fewest bytes.

Two streams are concurrent when their play intervals overlap (start to start plus loops times
the scaled pass time, or forever when loops is 0). A large stream moves to another bank only
when that skips at most a sixteenth of its size. The builder never spends more on skips than
the image could spare if it were packed densely, so any set of frames that fits densely still
fits. For example, four one-frame sets on four ports start in four different banks and on both
channels.

A definition may force the opposite for measurements. With a ``[layout]`` table holding
``bank = N`` (0 to 3), every frame of every stream is placed whole inside a 4 KiB block of bank
N, and the blocks of the other banks are skipped. All concurrent streams then share one bank in
each channel, which makes every change of reader a row miss in that bank. Only a quarter of the
SDRAM is usable this way, and a real image never needs it.

Scenario folder
---------------

.. table:: Files written

   =================  ===============================================================================
   File               Contents
   =================  ===============================================================================
   ``memory.seg``     records of u32 byte address, u32 length and the data, little-endian, lengths
                      a multiple of 4. The first record is the descriptor tables, then one per stream.
   ``streams.json``   the image format (2), ports (speed, group, tx_enable), rates per group (16.16),
                      go and stop times, the profiles (index, destination and source as 12 hex
                      digits or null, tci), and one row per stream (id, port, first_desc as byte
                      address / 16, loops, start_ns, start_frac, seq_offset, time_offset,
                      ip_offset, csum_kind, profile or null, vlan_mode 0 to 2)
   ``registers.txt``  lines ``W <address> <data>`` in hex, in the order the host writes them      
   =================  ===============================================================================

``registers.txt`` writes PORT_CFG for each port, GROUP_MAP, the four RATE registers and
IMAGE_FORMAT, the four words of each defined profile, then for each stream FIRST_DESC, LOOPS,
START_FRAC, START_LO, START_HI, STAMP_OFFSETS and IP_OFFSET.
Each stream's CTRL write comes last and sets the armed bit, because an armed entry refuses
further writes. The file ends with the go write (GO = 1). It does not set the time base.

Errors
------

.. table:: Inputs that are refused

   ==================================================  ===============================================
   Input                                               Message contains
   ==================================================  ===============================================
   capture missing, truncated or not pcap or pcapng    the file name and the byte offset or reason
   frame longer than 2,047 bytes without FCS           the stream, frame number and length
   profile not defined, or vlan other than the three   the key path
   profile, or vlan other than keep, in format 1       the key path
   stamp or IPv4 header in the tag of an edited frame  the stream and offset
   image larger than 128 MiB                           the bytes needed and the 134,217,728 available
   more than 1,024 streams                             the number of streams defined
   stamp or IPv4 header outside the frame              the stream, frame number and offset
   cyclic period shorter than the set                  the period and the span of the offsets
   delay of 2^48 ns or more                            the delay
   unknown key, missing key, value out of range        the key path, such as ``streams[2].port``
   ==================================================  ===============================================

Tests
-----

``tests/python/test_image_*.py`` cover the readers, the address map and placement, and whole
builds. The captures they read are written by ``tests/cases/image/make_captures.py`` and carry
the note that they are generated in each frame's payload (and in the pcapng section comment).
A test regenerates them and compares them byte for byte with the committed files.
