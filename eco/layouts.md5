7cbdfedbf02539d64aad69d220e0b7fd  6_final.def
f0b9c53c9674ee87738912da23a0ee47  eco/6_final.def
