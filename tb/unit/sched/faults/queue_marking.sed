# file: rtl/sched/dispatcher.sv
# run: doublejump the first count's entry due t \+ 1 after the second jump is dropped
s/entry_earlier          <= head_earlier\[decide_port\] || jump;/entry_earlier          <= jump;/
