# Turn every placed standard cell of a DEF into its SLVT twin
/TAPCELL/!s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t\)_[LR] + /\1_SL + /
