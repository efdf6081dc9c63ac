Configuration flash image
=========================

The configuration flash (128 Mbit, 16 MB) holds two bitstreams and a boot
header. The device loads the update image from address 0 at power-up. When
that image has no valid preamble or fails its CRC, the configuration logic
reads the jump in the boot header and loads the golden image instead. The
probe's flash writer may erase and program the update region only (the
specification, section "Flash layout"), so an update that is cut short leaves
the golden image and the jump intact.

Layout
------

============ ===================== ==========================================
Region       Addresses             Content
============ ===================== ==========================================
Update image 0x000000 - 0x3FFFFF   256 erased bytes, then the update bitstream
Golden image 0x400000 - 0x7FFFFF   256 erased bytes, then the golden bitstream
Unused       0x800000 - 0xFFEFFF   erased
Boot header  0xFFF000 - 0xFFFFFF   erased up to 0xFFFEFF, then the jump record
             (last sector)         in the last page (0xFFFF00)
============ ===================== ==========================================

An uncompressed LFE5U-85F bitstream is at most 2,266,153 bytes, so either
image leaves at least 1,927,895 bytes of its region spare, compressed or not. The 256
erased bytes ahead of each bitstream follow ecpmulti, which places every
bitstream that way to match the vendor's tools.

The jump record is a short bitstream of its own: a preamble, a write of
control register 0 and a JUMP command (7Eh) that carries the flash read
instruction (03h) and the 24-bit address of the golden region (0x400000).

Building the image
------------------

``make flash-image`` writes ``build/flash/tp_flash.bin``. ``GOLDEN`` and
``UPDATE`` name the two bitstreams and both default to the committed seed's
bitstream, which ``make bitstream`` places, routes and packs when it is
missing. ``FLASH_IMAGE`` moves the output. ``make release`` runs the same
step on the release bitstream right after packing it.

``tools/flash_image.py`` copies the two bitstreams byte for byte into their
regions and takes the jump record from ecpmulti. ecpmulti cannot build this
layout by itself, for three reasons found by running it (Project Trellis
1.4-12-ge821bcb):

* It stops with ``std::out_of_range`` (``map::at``) whenever no ``--address``
  is given, with or without ``--golden``, and runs once one is given. This
  points to a lookup of the absent option. A single ``--input`` with
  ``--golden`` therefore always crashes.
  ``--golden`` adds the golden image to the inputs and ``--goldenaddr`` to the
  addresses, so a primary and a golden image alone cannot be expressed.
* It puts the golden image second, after the first ``--input``, and needs a
  further input behind it.
* It unpacks every bitstream and packs it again uncompressed, with its own
  BOOTADDR and the multiboot bit of control register 0 set.

The script therefore runs ecpmulti with the golden bitstream three times (at
0, 0x400000 and 0x800000), keeps only the last 256 bytes of its output, which
hold the jump to 0x400000, and discards the rest. The bitstreams themselves
are never rewritten, so the image contains exactly what ``ecppack`` produced.

The release run (run 15) built the image from the committed seed's bitstream
(1,574,039 bytes compressed) as both golden and update image, and the check
found the layout as specified, with both images at their region's start plus
0x11d and the boot header's jump to 0x400000 with read (0x03). No image with two
different bitstreams has been built.

Boot fallback
-------------

The fallback is done by the device and is neither simulated nor tested here,
because no board exists. The layout rests on the following.

* LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
  Feature (TN1216), Introduction: one SPI flash holds a primary and a golden
  pattern, and the device switches to the golden pattern when the first one
  is corrupted. The golden pattern is meant to sit in sectors that the flash
  can lock.
* Lattice answer 2212 ("ECP3: Is there a way to actively select the
  configuration bitstream the LatticeECP3 loads from the attached SPI
  memory?"): a JUMP instruction at 0xFFFF00 of a 128 Mbit flash is read in
  place of the primary pattern. This answer is about the LatticeECP3, which
  TN1216 covers together with the ECP5.
* ecpmulti places the first input at address 0 and writes the jump to the
  golden address at the flash size less 256 bytes (0xFFFF00 for 128 Mbit).

We could not read the ECP5 sections of TN1216 or the dual-boot section of the
ECP5 sysCONFIG usage guide, so the jump's position and the fallback
conditions are taken from the three sources above and not from the ECP5 text
itself. The fixed layout agrees with all three: the update image starts at
0x000000, the golden image at 0x400000 and the jump lies in the boot header
sector.

Two points stay open.

* ``ecppack --bootaddr`` and ecpmulti both set bit 20 of control register 0
  (multiboot), and plain ``ecppack`` leaves it clear. Whether the dual-boot
  fallback needs that bit in the update image is not known to us. The layout
  check reports the bit for each image and does not require it.
* The SPI flash must be read with the 03h instruction at the rate that the
  device uses for configuration. The jump record uses 03h, and neither image
  carries an SPI mode command unless ``ecppack --spimode`` adds one. The check
  reports it.

Layout check
------------

``tools/check_flash_image.py`` parses the whole image and fails on the first
fault it finds. For each of the two images it finds the preamble (FFFFBDB3h)
within 4 KB of the region's start, reads the commands ahead of the
configuration data (SPI mode, CRC reset, VERIFY_ID, control register 0),
requires the LFE5U-85F IDCODE (0x41113043), and requires the last PROG_DONE
command (5E000000h) inside the region with only erased bytes after it. It then
requires the unused region to be erased, the boot header sector to be erased
up to the last page, and the last page to hold a preamble and a JUMP whose
address is the golden region's first byte. It prints one table row per image
and one for the jump.

The tests in ``tests/tools/test_flash_image.py`` build synthetic images from
the bitstream framing and plant one fault in each:

=================================== =============================================
Planted fault                       Message
=================================== =============================================
golden image moved to 0x500000      no preamble within 0x1000 bytes of 0x400000
image file cut to 0xFFF000 bytes    image holds 0xfff000 bytes
golden bitstream without PROG_DONE  no PROG_DONE command
jump to 0x000000                    jump to 0x000000, the golden image starts at
                                    0x400000
jump to 0x400100                    jump to 0x400100
no jump record                      no preamble in the last page
update image running past 0x3FFFFF  no PROG_DONE command (update image)
IDCODE of another device            is not the LFE5U-85F's
a byte in the unused region         unused region: data at 0x900000
a byte in the boot header sector    data between 0xfff000 and the jump
a byte behind the update bitstream  update image: data at 0x300000
=================================== =============================================

A further test places and packs a small counter design, builds the image
with ``tools/flash_image.py`` and checks it, so the jump record from the
installed ecpmulti is checked in every CI run.

The check does not follow the configuration data frame by frame, so a
bitstream whose frames are damaged but whose framing is intact passes. It
does not check CRCs, and it reads the IDCODE and control register only from
the commands ahead of the first frame.
