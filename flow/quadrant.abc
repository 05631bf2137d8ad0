strash
 &get -n
 &fraig -x
 &put
 scorr
 dc2
 dretime
 retime -o {D}
 strash
 &get -n
 &dch -f
 &nf -p -F 8 -C 32 {D}
 &put
 buffer
 upsize {D}
 dnsize {D}
 stime -p
