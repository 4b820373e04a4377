# Drop the drain term from the enable of the linked bitmap's words
s/| (drain\[bank\] & (drain_index\[8 \* bank + 4 +: 4\] == word))/| 1'b0/
