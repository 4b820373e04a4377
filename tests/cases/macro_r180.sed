# Turn the first descriptor bank R180 (DEF orientation S) in a placed DEF
0,/ fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* ) [A-Z]* ;/s/\( fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 S ;/
