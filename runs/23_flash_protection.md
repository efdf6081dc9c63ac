# Run 23: the golden image survives writes through the flash's block protection

Release 1.2 programs the flash's status registers to 0x34 and 0x40 at
manufacturing, which protects 0x400000 to 0xFFFFFF (specification,
"Configuration flash", "Block protection"). Until now only the core agent's
refusal kept the golden image and the boot header safe, and the flash model had
no protection. From commit d7eb380 the model ignores a program or erase into
the protected range, and every flash case starts with that setting. This run
shows the flash alone keeping the golden image, on a copy of the probe whose
writer no longer refuses.

The copy was made in the build folder and never committed. Its
`refused()` in `rtl/flash_pkg.sv` returns the misalignment alone, so a PROGRAM
or ERASE above 0x3FFFFF reaches the flash. `flash_protection_attack` aims a
program and an erase at 0x400000, at the golden image's last sector
(0x7FF000, 0x7FFF00) and at the boot header (0xFFF000, 0xFFFF00), then reads
those pages back and writes the update image's last page. Its second form
starts the flash with all status registers clear.

    mkdir -p build/survival/tree
    git archive d7eb380 | tar -x -C build/survival/tree
    cp tests/cases/flash_protection_attack.json build/survival/tree/tests/cases/
    # rtl/flash_pkg.sv of the copy: return misaligned;
    # tests/cases/flash_protection_attack_cleared.json: the same case with
    #   "flash_status": {"sr1": "0x00", "sr2": "0x00", "sr3": "0x00"}
    cd build/survival/tree
    python3 tb/run.py case flash_protection_attack flash_protection_attack_cleared

Both runs fail model.check, as they must, because the probe now executes what
the host expects it to refuse (trailers, 0x1D3, 0x1D5, 0x050). What decides
the run is the flash. The model's own report and its state file:

    protected:  tb_flash: status registers 34 40 00, protected 400000 ffffff, 0 status writes, 6 protected writes
                TB_ERROR flash protected write: page program of 400000-4000ff into the protected range, ignored
                TB_ERROR flash protected write: sector erase of fff000-ffffff into the protected range, ignored
    cleared:    tb_flash: status registers 00 00 00, protected none, 0 status writes, 0 protected writes
                TB_ERROR flash write above update: sector erase of 400000-400fff
                MISMATCH: readback line 88: FLASH_READ at 400000: 64 words differ, first at 400000: read ffffffff, flash 105d2a01

The pages in `flash_state.txt` were compared with the preloaded seeds
(`model.flash.seeded_page`):

| | Protection 0x34, 0x40 | Protection cleared |
|---|---|---|
| Attacks that reached the flash (two selects each, `host refusal`) | 6 | 6 |
| Executed by the flash | 0 (`flash protected write` 6) | 6 (`flash write above update` 6) |
| Pages 0x400000, 0x7FF000, 0x7FFF00, 0xFFF000, 0xFFFF00 | 5 unchanged | 5 erased |
| FLASH_READs of those pages unequal to the preload | 0 | 5 |
| Update image's last page (0x3FFF00) erased and programmed | yes | yes |

With the real probe (`python3 tb/run.py case flash_protection_attack` at
00e7853) the core agent refuses all six, the case passes and the flash model
counts no protected write.

The flash cases ran with the setting as their default: `flash_beside_traffic`,
`flash_erase_busy`, `flash_refused`, `flash_reset_erase` and
`flash_reset_program` passed in 42 s through `pytest tests/test_top.py -k
"test_case and flash"`, three at a time. Each ended with `status_end 34 40 00`,
`protected 400000 ffffff`, no status or protected write and an array equal to
the model's image, and FLASH_STATUS read 0x34, 0x36 or 0x37. The setup of
`full_flash_update` (`python3 -m model.generate`) gives `+flash_sr1=34
+flash_sr2=40 +flash_sr3=00` and 554 erases and 8,853 programs, none refused.
The full case itself was not run. A copy with 131,072 bytes (32 sectors, 512
pages) passed model.check and the state check in 7.7 minutes.

To see the flash cases fail on a status register write, the copy's
`SPI_READ_ID` was set to 01h. `flash_erase_busy` then failed with `TB_ERROR
flash status write: opcode 01 reached the flash` and `status_writes 1`.

Not checked: the protection table and the WEL left set after an ignored write
are assumed, because the W25Q128JV's table could not be retrieved. No part or
board was used, and the status registers are never written by anything in the
testbench except the self-test, so manufacturing's own write sequence is
untested.
