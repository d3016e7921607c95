run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
cluster-01,2026-12-21,95fac38,cgt_cluster,place,0.000,0.000,-0.006,,,27589,4650.9,stand-in tile views; psum stages held under their columns
cluster-01,2026-12-21,95fac38,cgt_cluster,groute,0.000,0.000,-0.006,0,,27589,4650.9,first spine grid dropped 2.4% of the top's own power
cluster-02,2026-12-21,6c06233,cgt_cluster,place,0.000,0.000,-0.007,,,27752,4686.1,tile views before the tile's tree; SS slack +47.5 ps
cluster-02,2026-12-21,6c06233,cgt_cluster,groute,0.000,0.000,-0.007,0,,27752,4686.1,no overflow; M4 the fullest at 18%
cluster-02,2026-12-21,6c06233,cgt_cluster,cts,-0.007,-0.015,-0.213,,,34592,5313.4,first tree unusable; tile clock pins load 2.09 pF
