Configuration flash image
=========================

The configuration flash (128 Mbit, 16 MB) holds two bitstreams and a boot
header. The device loads the update image from address 0 at power-up. When
that image is corrupted, the configuration logic reads the jump in the boot
header and loads the golden image instead. We assume that a missing preamble
and a CRC error both count as corrupted (see "Boot fallback" below). The
probe's flash writer may erase and program the update region only (the
specification, section "Configuration flash"), and the flash's own block
protection covers everything above it, so an update that is cut short leaves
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
step with the release bitstream as the update image and release 1.0 as the
golden image. It rebuilds 1.0 from its own commit (8e0a4b3) on its committed
seed 3 in a folder of its own, because no bitstream is committed; a trial of
that build gave a bitstream identical byte for byte to run 15's (run 17).

The update bitstream carries the register bank's VERSION as its USERCODE
(0x00010000 while ``VERSION_VALUE`` in ``rtl/tp_regs.sv`` holds that value).
``make bitstream`` and the release run's bitstream step read the localparam and
pass it to ``ecppack --usercode``, in decimal because the installed ecppack
(Project Trellis 1.4-12-ge821bcb) rejects a hexadecimal value. Both stop when
the localparam is missing. The golden image stays release 1.0 as its own
Makefile built it, without ``--usercode``, so its USERCODE is 0x00000000.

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
because no board exists. The layout follows ecpmulti's own output and a Lattice
answer on the LatticeECP3. Of the dual-boot technical note, only the opening of
its introduction could be read.

The note
~~~~~~~~

We read "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
Boot Feature" (October 2015), section Introduction, from its first line to the
middle of its list of SPI flash features. That part says:

* The device switches to the second, known good (golden) pattern when the
  first pattern is corrupted. The causes named are a power or communication
  failure during an update, a corrupted data file, and read fatigue or charge
  loss in the flash.
* One SPI flash of up to 128 Mbit holds both patterns, two bitstreams of up to
  64 Mbit each.
* The golden pattern is placed in sectors that the flash's sector lock
  protects.

The only copy available to us breaks off there. The rest of the introduction
and every later section could not be read, and with them every part that
treats the ECP5 and ECP5-5G on its own. Any answer that the note gives to the
questions below lies in those parts, so the part that was read settles none
of them. The dual-boot section of the ECP5 sysCONFIG usage guide was not read
either.

What the layout rests on
~~~~~~~~~~~~~~~~~~~~~~~~

**Where the images sit.** The update (primary) image starts at 0x000000 and
the golden image at 0x400000, so the golden image is not at address 0. This is
what ecpmulti writes when given a primary input and ``--golden`` with
``--goldenaddr 0x400000``: its first input at 0, the golden image second and
the jump to the golden image at the flash size less 256 bytes (0xFFFF00 for
128 Mbit). We checked this by running it on a packed bitstream (Project
Trellis 1.4-12-ge821bcb). The description of the Project Trellis change "Added
the dual-boot/multi-boot jump table just before the end of the SPI flash" says
that Lattice's own deployment tool likewise writes only the golden image's
address into the jump table. The Lattice answer "ECP3: Is there a way to
actively select the configuration bitstream the LatticeECP3 loads from the
attached SPI memory?" has a LatticeECP3 set for SPIm loading read a JUMP
instruction at 0xFFFF00 and load the image that it points to. That answer is
about the LatticeECP3, not the ECP5.

**Jump, multiboot bit and next address.** The only jump is the record in the
last page, and neither image carries one. ``ecppack --bootaddr`` sets bit 20
of control register 0 (multiboot) and the BOOTADDR word that names the next
image, and plain ``ecppack`` sets neither. ecpmulti sets both in every image
that it writes. Unpacked with ecpunpack, its output shows the primary image
naming the golden image (0x400000) as its next image, the golden image naming
the image after it and the last image naming address 0, a chain that
ecpmulti's description ties to reloading with PROGRAMN. Our images are copied
as ``ecppack`` wrote them, so an update packed by plain ``ecppack`` has
neither the bit nor a next address. Whether the fallback needs either is not
known to us. Packing the update with ``ecppack --bootaddr 0x400000`` would
match ecpmulti's output. The layout check reports the bit for each image and
does not require it. It does not read BOOTADDR, which lies in the
configuration frames. The installed ``ecppack`` has no boot-mode option, and
its ``--help`` lists only ``--bootaddr`` and ``--spimode`` (fast-read,
dual-spi, qspi) for the boot.

**Fallback conditions and flash content.** The readable text names no fault
that starts the fallback. Whether a CRC error, a wrong IDCODE, a missing
preamble or a time-out does, and whether the device then reads the last page,
is in the unread sections. The image provides what ecpmulti and the answer
name: a complete golden bitstream at 0x400000 and the JUMP record to it in the
last page. The update order of the specification (section "Boot fallback")
never leaves a valid preamble at 0x000000 ahead of an incomplete image, so it
relies on a missing preamble and a CRC error both leading to the fallback.
That is assumed, not read.

**Flash access during configuration.** The SPI flash must be read with the 03h
instruction at the rate that the device uses for configuration. The jump
record uses 03h, and neither image carries an SPI mode command unless
``ecppack --spimode`` adds one (command 79h). The check reports it.

**Sector lock.** The introduction expects the golden pattern in locked
sectors. From release 1.2 the flash's block protection covers 0x400000 to
0xFFFFFF, the golden image and the boot header sector together, with status
registers 1 and 2 set to 0x34 and 0x40 at manufacturing (section "Flash
protection" below). The writer's refusal stays as a second guard.

Nothing that was read contradicts the 1.0 layout, so the layout, its
generator, its check and the writer's protected region are unchanged since 1.1.

Flash protection
----------------

The image itself holds no protection, because the status registers are not
part of the array. Manufacturing writes them after programming the image, and
the specification (section "Configuration flash", "Block protection") gives the
setting and why the registers are left unlocked:

========================== =====================================================
Item                       Value
========================== =====================================================
Status register 1          0x34 (SRP 0, SEC 0, TB 1, BP2:0 101)
Status register 2          0x40 (CMP 1, SRL 0, QE 0)
Status register 3          WPS 0
Protected                  0x400000 to 0xFFFFFF
Writable                   0x000000 to 0x3FFFFF, the update image
========================== =====================================================

The W25Q128JV's protection table could not be retrieved, so the setting is
assumed. Its CMP 0 rows were checked against the same table of a part with
the same status registers. The survival run (run 23) aimed programs and erases
at the golden image and the boot header through a copy of the probe without the
writer's refusal. With this setting the flash model kept every page, and with
the protection cleared the same commands erased them.

Layout check
------------

``tools/check_flash_image.py`` parses the whole image and fails on the first
fault it finds. For each of the two images it finds the preamble (FFFFBDB3h)
within 4 KB of the region's start, reads the commands ahead of the
configuration data (SPI mode, CRC reset, VERIFY_ID, control register 0),
requires the LFE5U-85F IDCODE (0x41113043), and requires the last PROG_DONE
command (5E000000h) inside the region with only erased bytes after it. It
reads the USERCODE from ISC_PROGRAM_USERCODE (C2h), whose first option byte has
bit 7 set when two CRC bytes follow the four-byte value. ecppack writes it after
the run of dummy bytes that ends the configuration frames and ahead of the
block RAM initialization, which in the probe's bitstream fills about 340 KB
before PROG_DONE, so the check takes the one C2h command that follows four or
more dummy bytes and fails on none or several. We found the command by packing
one design with and without ``--usercode``, where only those bytes differed. The update image's USERCODE must equal VERSION
as ``rtl/tp_regs.sv`` gives it (``--version-from`` names another file), and the
check fails when the localparam cannot be read. The check then requires the
unused region to be erased, the boot header sector to be erased up to the last
page, and the last page to hold a preamble and a JUMP whose address is the
golden region's first byte. It prints one table row per image, with its
USERCODE, one for the jump, and the protection setting to program with the
image. That setting is a constant of the tool, and the check computes its range
from the protection table and fails unless it is exactly 0x400000 to 0xFFFFFF
with SRP, SRL and WPS clear.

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
update USERCODE other than VERSION  update image: USERCODE ... is not VERSION
golden image without the USERCODE   golden image: no ISC_PROGRAM_USERCODE
command                             command (C2h)
a second USERCODE command after     2 commands that read as
the block RAM initialization        ISC_PROGRAM_USERCODE
=================================== =============================================

Further tests read VERSION from a register bank with and without the
localparam, check that ``make usercode`` gives the same value as the tool and
fails without it, compare the tool's protection table with 25 rows typed in from
the CMP 0 table and their complements, and plant eight wrong protection
settings (CMP clear, TB clear, one level short, SEC set, nothing protected, SRP
set, SRL set, WPS set), each of which must fail.

A further test places and packs a small counter design, builds the image
with ``tools/flash_image.py`` and checks it, so the jump record from the
installed ecpmulti and the USERCODE from the installed ecppack are checked in
every CI run.

The check does not follow the configuration data frame by frame, so a
bitstream whose frames are damaged but whose framing is intact passes. It
does not check CRCs, and it reads the IDCODE and control register only from
the commands ahead of the first frame and the USERCODE only from the command
that follows the frames' dummy bytes, where ecppack writes it. It cannot see the flash's
status registers, so it reports the setting rather than checking a part.
