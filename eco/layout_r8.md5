f4b579bd14fee9fd1911d9fab590f115  6_final.def
