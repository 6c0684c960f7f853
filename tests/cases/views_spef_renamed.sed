# expect: net _000001_spare_ not found
s/^\*1 _000001_$/*1 _000001_spare_/
