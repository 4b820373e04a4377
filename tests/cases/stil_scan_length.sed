# Give chain 5 a ScanLength of 480, eight cells short of its 488 flops in the layout of run 46
/ScanChain "chain5"/,/ScanLength/s/ScanLength [0-9]*;/ScanLength 480;/
