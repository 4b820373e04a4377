# Give chain 5 a ScanLength of 470, shorter than any chain of either outline (480 to 489 flops)
/ScanChain "chain5"/,/ScanLength/s/ScanLength [0-9]*;/ScanLength 470;/
