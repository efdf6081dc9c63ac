LOCATE COMP "led[0]" SITE "AA22";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AA23";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
